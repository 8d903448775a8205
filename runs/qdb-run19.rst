qdb run 19: feeders for late register leaves, slew limit on the tile inputs, routed step with margins
=====================================================================================================

``make qdb-final NUM_CORES=8`` with the tile of final12, from synthesis (the top SDC changed). Run 19 is the
first routing, with the flow of commit ``2a86274``; run 19b routed the same placement and tree again with the flow of commit
``6a99ebd``.

Changes against run 18
----------------------

- SDC: ``set_max_transition 320 [current_design]``. The tile's Liberty gives its inputs no slew limit and
  scalar setup and hold values taken at an ideal input slew; in run 18, 414 tile inputs were over 320 ps at
  SS (``u_tile7/tq_data[7]`` 831.6 ps, ``u_tile7/rst_n`` 818.6 ps; the top with the tile's Liberty, run 18's
  layout, ``scripts/flat_timing.tcl`` view ``top``), and flat timing missed setup by 123.0 ps behind
  ``u_tile7/rst_n`` (``u_tile7/input94/A`` at 811.5 ps of slew).
- Tree: ``flow/qdb/clock_balance.tcl`` after the leaves are cut: register leaves more than 30 ps after the
  mean get BUFx24 feeders on earlier ungated nets. Test on run 18's placed database (slow corner, placement
  parasitics): registers 432.9 to 513.0 ps against 432.9 to 577.9 ps.
- Routed sessions: nets without wires keep a placement estimate under the extracted SPEF (run 18's sessions
  timed them with pin loads only); the setup session's electrical repair keeps 10% of margin.

Run 19
------

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Place stage                                 242 slew violations found by the first repair (tile inputs
                                            among them)
Tree, clock balance                         mean 500.9 ps late at SS; 91 register leaves over 530.9 ps
                                            under 17 feeders; 5 rounds, the last with no move
Hold after the tree, func SS / FF           -32.3 ps to +9.4 ps / -24.0 ps to +9.5 ps
Hold after the tree, shift SS / FF          -69.7 ps to +9.6 ps / +9.5 ps, nothing
Global route                                0 overflow; setup +2.2 ps after its repair
Hold after routing, func SS / FF            +2.7 ps to +25.6 ps, 18 buffers / -9.6 ps to +5.7 ps, 5,789
                                            buffers (4,898 endpoints under the 25 ps margin; RSZ-0064 at
                                            4,000 iterations)
Hold after routing, shift SS / FF           +33.1 ps, nothing / +6.7 ps, 748 buffers (RSZ-0064)
Setup after routing, func SS                -5.0 ps to 0.0 ps; electrical repair 17 buffers in 20 nets
Routed again                                0 violations
==========================================  ==========================================================

``signoff run signoff/qdb.toml --only slack,clocks,electrical,routing --out build/signoff/qdb-r19`` (no
sign-off: a partial run):

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
clocks       pass     port skew 54.9 ps at SS (u_scoreboard.allocated[39] at 502.1 ps, mean 447.2 ps), 52.0 ps
                      at TT, 50.8 ps at FF, against 58.8 ps; clock slew 46.6 ps at TT (the check failed only on
                      its stale pending row)
slack        OPEN     setup -16.2 ps at SS at 1 endpoint (``u_input.stage_slot[0]`` to
                      ``u_input.stage_cost[1]``); hold -8.7 ps at FF (29 endpoints, ``scan_in[48]`` to
                      ``u_tile5/scan_in[2]``), shift -7.9 ps at FF (21); every other item met
electrical   OPEN     16 pins over 320 ps at SS, scan_out[0] to [5] among them (``scan_out[5]`` 928.8 ps: the
                      chain's output buffer 440 um from its port); no tile input over the limit
routing      PASS     0 violations, 408,090 um
===========  =======  =========================================================================================

Routed against estimated arrivals at SS (the test above, run again on run 19's placed database): routed
34.0 ps earlier on average, from 11.5 ps (leaves at the band's middle) to 53.9 ps earlier (feeders with long
input wires, ``u_regs``): the spread around the mean grew from -36.9 / +39.4 ps estimated to -34.6 / +54.9 ps
routed.

Flat timing, func SS, run 19's layout with final12 (``scripts/flat_timing.tcl``, views ``flat`` and ``top``):
flat setup -16.2 ps, the same path and figure as the top with the tile's Liberty; crossing into the tiles
+56.0 ps (run 18: -123.0 ps).

Causes and changes for run 19b:

- Hold at FF: the FF session stopped at its iteration limit before reaching the margin. 12,000 iterations.
- Setup at SS: the setup session repaired to 0.0 ps, and routing again took 16.2 ps. Setup margin 20 ps.
- Electrical: repair_design leaves nets to ports as they are. Output ports more than 80 um from their driver
  get BUFx4 repeaters at most 80 um apart in the setup session (``scan_out[0]`` to ``[5]``, 23 repeaters).
