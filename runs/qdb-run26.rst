qdb run 26: the strip from an empty build, and the skew stage tried on run 25's layout
=====================================================================================

Run 26 builds both levels on an empty build folder (``make qdb-place``, then ``make qdb-clean-routed``, then
``make qdb-final``): the tile final15 at six threads (``runs/qdb_tile-final15.rst``), the top at eight, the
top's flow as in run 25 up to the clean stage. The skew stage after it was rebuilt this session and tried
first on run 25's cleaned database, in a scratch copy, with a whole sign-off run after each try (below).

Skew stage on run 25's cleaned database
---------------------------------------

Each try ran the skew stage's scripts by hand on a copy of run 25's ``5_9_clean.odb``, then the final stage,
then ``signoff run signoff/qdb.toml -j 6`` in a scratch checkout whose build folder held that copy and tile
final14. Figures from the sign-off reports unless marked as the flow's extraction.

====  ============================================  ===============================================================
Try   Skew stage                                    Result
====  ============================================  ===============================================================
t4    port copy; units moved onto shared tree       flow's extraction after routing: 575 port registers over 50 ps
      nets (clamp with two steps on                 after the mean, up to 161.8 ps; the moves slowed the shared
      ``clknet_3_5_0_clk_top``)                     nets' other registers. Not signed off; approach dropped
1     port copy (``rst_n``); units moved only where  flow's extraction: port registers -52.3 to +52.2 ps, worst
      their net's every load moves (1 register, 4   setup +32.75 ps. Sign-off: SIGNOFF FAIL. Setup, port skew,
      gates in 3 nets)                              lvs, routing, ir, drc of the layout checks passed; failed:
                                                    electrical (64 ``scan_out`` ports with no buffer; slew 347.5 ps
                                                    at ``u_tile0/tq_data[44]``), slack (hold -18.3 ps at FF on the
                                                    scan link ``g_slot[113].retire_value[8]`` to
                                                    ``g_slot[123].retire_value[0]/SI``, behind a moved gate),
                                                    clocks (slew 83.5 ps at TT on 8 clock pins of two leaves), rtl
                                                    (below)
2     try 1 with clock-slew buffers (2), port       SIGNOFF FAIL. Clocks passed (slew and port skew); failed:
      buffers (72, the tie outputs among them),     structure and equiv (the port buffers left the old net named
      hold sessions at FF in func and shift and a   like the port: 72 loops), electrical (slew 335.5 ps at SS on
      setup session at SS before the routing        ``u_tile1/scan_in[6]``), slack (hold -0.3 ps at FF on the same
                                                    scan link)
3     try 2 with the port keeping its net, no       running
      buffer on tie outputs, and the sessions run
      again on the routed result
====  ============================================  ===============================================================

The fix that each failure asked for went into the next try; try 3 is the stage as committed.

RTL check
---------

Sign-off's rtl check failed on try 1's final netlist: 852 registers unmatched, 124 whose next state differs
(``u_merge.head_record``, ``u_scoreboard.g_slot[*].retire_value``, ``u_input.head_quad`` among them), 33 SRAM
inputs unmatched, 8 undecided. The same check with the same tool passed on run 24b's final netlist this
session (``--only rtl``), and the equiv check (final against synthesised netlist) passed on try 1. Run 26's
synthesised netlist: check running.

Run 26
------

Running.
