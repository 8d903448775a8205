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
3     try 2 with the port keeping its net, no       skew stage: 72 changes (2 clock-slew buffers, 1 port copy, 64
      buffer on tie outputs, and the sessions run   port buffers, 5 units moved); sessions on the routed result:
      again on the routed result (the stage as      func FF -0.3 to +10.1 ps (10 nets), shift FF +10.1 ps, setup
      committed, ``flow/qdb/skew_stage.sh``)        +27.1 ps at SS. Sign-off: placement, size, design, structure,
                                                    grid, equiv, crossings, parasitics, electrical, slack (setup
                                                    and hold, every mode and corner), corners, lvs, power, macros,
                                                    routing, exceptions, clocks (13 of 13: clock slew and port
                                                    skew at SS, TT and FF), constrained, bench, sdc, coverage, ir,
                                                    gatesim, mutants, levels, goals passed (26); failed: rtl (976
                                                    registers, as in try 1), drc (the trunk's M4.W.3 and M5.W.3,
                                                    as in try 1), record (figures of the first floorplan). Setup
                                                    +27.1 ps, hold +10.1 ps, port skew 53.1 ps (limit 58.8), clock
                                                    slew 55.0 ps at TT (limit 60), IR drop 1.72% (12.0 mV), power
                                                    36.58 mW, 37,428 placed cells
====  ============================================  ===============================================================

Netlist simulations on try 3's final netlists (``make iso-sim scan-sim xprop-sim`` in the scratch checkout):
ISO PASS, SCAN PASS, XPROP PASS on the synthesised netlist; the reset X check on the final netlist was running
at this record's commit.

Trial 3 is the top at the strip as close to sign-off as any run so far: with the trunk's rule and the rtl
check's cause settled, every other check passed on it.

Clock insertion on try 3 (``scripts/clock_arrivals.tcl``, sign-off's extraction; the Integration notes'
table): tile pins late 500.7 to 527.2 ps at SS, 407.9 to 428.3 ps at TT, 352.5 to 369.6 ps at FF; registers'
mean 673.4, 530.0 and 446.4 ps (``runs/qdb-run26-trial3-arrivals.txt``).

The fix that each failure asked for went into the next try; try 3 is the stage as committed.

RTL check
---------

Sign-off's rtl check failed on try 1's final netlist: 852 registers unmatched, 124 whose next state differs
(``u_merge.head_record``, ``u_scoreboard.g_slot[*].retire_value``, ``u_input.head_quad`` among them), 33 SRAM
inputs unmatched, 8 undecided.

RTL check, bisected
-------------------

``signoff run signoff/qdb.toml --only rtl`` with the same tool (1.6d), in scratch checkouts:

==============================================  ==============================================================
RTL and netlist                                 Result
==============================================  ==============================================================
run 24b's commit and final netlist              PASS
this RTL, run 24b's final netlist               FAIL: 2,378 of 3,115 registers; 1,637 of the RTL without partner
this RTL, run 26's synthesised netlist          FAIL: 1,262 of 3,698 registers, 4 ``axi_rdata`` outputs, 49 macro
                                                inputs (the tiles' ``cfg_wdata[6:7]`` among them)
this RTL with the scan gates as an ``assign``   FAIL: 1,322 of 3,762 registers, the same 4 outputs and 49 macro
(no kit cell), run 26's synthesised netlist     inputs: the kit cells in the scan gates are not the cause
==============================================  ==============================================================

The RTL has changed once since run 24b (``b88fed1``: the tile scan gates, ``rtl/qdb_scan_gate.sv``). The
check's own read of this RTL names ``u_merge.head_record`` as in the netlists (read with its ``read.ys`` by
hand: ``head_record[0]`` and ``head_record[1]``), while its report lists ``head_record[7][18]`` among the
RTL's registers without partner. Gatesim (the bench on the synthesised and final netlists) and equiv
(final against synthesised) pass on tries 1 to 3.

Run 26 (empty build)
--------------------

Tile final15 at six threads, then the top at eight: ``make qdb-place`` (commit ``7884957``), ``make
qdb-clean-routed`` (``3a5af8a``), ``make qdb-final`` (``726dcbc``).

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Tree stage                      trunk from x 7.2 to 345.1 um, 3 repeaters, 4 nets at twice width and spacing;
                                register mean 693.6 ps at SS (placement estimate), 70 late leaves under 12
                                feeders; setup +2.1 ps after the stage's repair (4_1_cts.log)
Hold after the tree             func SS -139.5 to +9.3 ps, func FF -25.3 to -6.7 ps, shift SS -139.2 to +10.7 ps,
                                shift FF -32.5 to +2.8 ps
Route stage                     detailed routing 0 violations (5_2_route.log)
Routed sessions                 func SS +4.5 to +16.0 ps, func FF -18.2 to +9.7 ps, shift SS +21.2 ps, shift FF
                                -5.1 to +9.2 ps; func SS setup +20.3 ps, nothing to repair; repeaters on
                                ``scan_out[0]`` to ``scan_out[5]``
Fix round                       func FF -10.1 to +10.0 ps, func SS +13.1 ps, shift FF +8.9 to +10.0 ps; func SS
                                setup +23.0 ps, nothing to repair; ran from make (run 25's by hand)
Clean stage                     round 0: 160 corner-spacing markers, 146 patches, then 1 and 0; no routing round
                                needed (corner_routed_0_*.log)
Skew stage                      2 clock-slew buffers (leaves up to 89.7 ps at SS), no port copy (no failing
                                input-port path), 64 port buffers; register mean 680.7 ps at SS, 1 of 4,880 port
                                registers over 50 ps: ``g_clamp[7].u_iso_hold`` at 70.6 ps, moved up one level
                                with 1 step buffer (45.3 ps earlier); sessions func FF +9.1 to +10.2 ps (6
                                nets), shift FF +10.2 ps, setup +21.4 ps; routing 0 violations, 2 patch passes;
                                sessions on the routed result changed no net (skew_*.log)
Final stage                     done (6_report.log)
==============================  ================================================================================

Whole sign-off run, ``signoff run signoff/qdb.toml -j 8`` (verdict lines in ``runs/qdb-run26-signoff.txt``):
SIGNOFF FAIL, 26 passed; failed: rtl (1,364 of 3,808 registers, 33 SRAM inputs), drc (M4.W.3, 4 markers on
the trunk at x 9 and 263 um), levels (tile final15's own run failed), record (figures of the first
floorplan); not applicable: frozen, antenna, rebuilt, faults. Slack, clocks, electrical, lvs, routing, ir,
gatesim, mutants and the goals passed.

==============================  =====================
Figure (sign-off report)        run 26
==============================  =====================
setup slack                     +21.4 ps
hold slack                      +10.2 ps
port skew (figure)              59.3 ps; clocks check passed
clock slew                      44.7 ps
clock latency                   732.3 ps
IR drop                         1.72% (12.0 mV)
power, peak workload            36.55 mW
cell area                       4,904.4 um2
placed cells                    38,206
wire length                     489,257 um
die area (goal)                 97,459 um2
==============================  =====================

Run 26 carries the trunk at twice the width (the rule changed after it started, ``ee21ccd``) and tile
final15, whose sign-off fails on hold; neither level can sign off from it.
