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

Run 19b
-------

The placement, tree and route stage of run 19 again (the same databases: the placed sessions ran again
since ``flow/qdb/eco.tcl`` changed, with the same figures), then the routed step of commit ``6a99ebd``.

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Hold after routing, func SS / FF            +2.7 ps to +25.6 ps, 18 buffers / -9.6 ps to +5.7 ps, 6,651
                                            buffers (4,898 endpoints under the margin)
Hold after routing, shift SS / FF           +33.1 ps, nothing / +6.7 ps, 66 buffers (RSZ-0064)
Setup after routing, func SS                port repeaters: 23 on scan_out[0] to [5] (220 to 480 um);
                                            electrical repair 33 buffers in 19 nets; setup -87.5 ps
                                            (g_clamp[7].u_iso_hold/D, behind the FF session's buffers)
                                            to +14.8 ps (RSZ-0062, short of the 20 ps margin)
Routed again                                0 overflow, 0 violations
Final                                       39,210 standard cells, SLVT 5.2% (``make qdb-vt STAGE=final``)
==========================================  ==========================================================

``signoff run signoff/qdb.toml --only slack,clocks,electrical --out build/signoff/qdb-r19b``:

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
slack        OPEN     setup -18.4 ps at SS (15 endpoints, ``u_input.stage_slot[0]`` to
                      ``u_scoreboard.u_order.g_entry[37].u_gate.u_icg/ENA``); hold -11.5 ps at TT (24) and
                      -24.3 ps at FF (53), scan links (``u_scoreboard.open_region[4]`` to
                      ``u_input.stage_quad[7]/SI``), in func and shift
clocks       OPEN     port skew 74.7 ps at SS at 138 port registers (``u_scoreboard.allocated[39]`` at
                      531.9 ps, mean 457.2 ps), 70.4 ps at TT, 68.5 ps at FF; clock slew met
electrical   OPEN     1 pin: ``u_tile0/tq_data[61]`` 324.1 ps at SS; scan_out ports met
===========  =======  =========================================================================================

The same tree, routed again: the path to ``u_scoreboard.allocated[39]`` came 32.4 ps later at SS than in run 19
(``clkbuf_leaf_26_clk_top_regs`` out 572.2 ps against 539.8 ps), 16.9 ps of it at the input of
``clkbuf_3_7_0_clk_top_regs`` and 13.0 ps more at the leaf's input; extracted, ``clknet_1_1_1_clk_top_regs``
has 5.95 kOhm against 5.26 kOhm and ``clknet_3_7_0_clk_top_regs`` 6.30 kOhm and 31.9 fF against 5.17 kOhm
and 25.9 fF (signoff SPEF at SS of both runs). The routed sessions repair hold and setup against the route
stage's clock wires, and ``flow/qdb/eco_route.tcl`` routes the clock again with every other net, with 6,735
more hold buffers in place: the hold and setup misses above and the port skew follow from that.

Test of keeping the clock's wires (645 nets from the clock mux down through buffers and gates) in
``flow/qdb/eco_route.tcl``, on run 19b's last session database, in a copy of the build: the detailed router
reached 45,193 violations at 60% of its first pass (8,967 after the first pass with every wire removed) and
stopped with DRT-0206 (checkConnectivity) in post processing. The breaks were on clock nets whose cells the
legalisation had moved (``clknet_feeder_1`` among them). Again with every cell on the clock (5,299) locked
while the new cells were legalised: 45,304 violations at 60% of the first pass, and DRT-0206 after it with 35
clock nets broken (``u_regs.g_cost[20].entry_clk``, ``clknet_feeder_1`` among them). Not adopted.

Test of clock nets at twice the width and spacing (``create_ndr -spacing {*2} -width {*2}``,
``assign_ndr -all_clocks`` in ``flow/qdb/pre_global_route.tcl``), run 19's flow in a copy of the build: the
route stage's detailed router had 31,627 violations after its first pass (9,419 without the rule) and was in
its second pass after about 50 minutes (the whole stage took 22 minutes without the rule); stopped, with no
timing result. Not adopted.

Test of one ECO round with incremental routing (the steps of 'signoff help closing', ECOs), on run 19b's
``5_route.odb`` in the copy: func FF session with every wire kept, ``global_route -start_incremental``,
hold repair at a 10 ps margin (-24.3 ps to +10.2 ps, 395 nets changed, their wires removed), legalisation
of the new cells with the old ones locked, ``global_route -end_incremental``, ``detailed_route``: the router
stood at 839,277 violations at 60% of its first pass after 5 minutes, and was stopped. Not adopted.

Sign-off of run 19b
-------------------

``signoff run signoff/qdb.toml -j 7 --record``, a whole run, on run 19b's final database with the tile of
final12. Verdict: SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical (each on the pending list);
figures written to runs/signoff.csv.

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
coverage     PASS     lines 100% (639), branches 99.6% (281 of 282)
mutants      PASS     28 of 30, 17 of 20
gatesim      PASS     24 of 24 runs
equiv, rtl   PASS     rtl 3,406 s
placement    PASS     39,449 placed cells, 4,879.7 um2
routing      PASS     0 of 42,738 nets open, 0 violations, 408,651 um
power        PASS     37.79 mW, the tiles included
ir           PASS     VSS 1.571% (11.0 mV at SRAM R), VDD 1.193%, VDD_SE 0.146%
drc, lvs     PASS     deck on 199 of 992 windows
slack        OPEN     as the partial run above
clocks       OPEN     port skew 74.7 ps at SS; clock slew 50.3 ps at TT (met)
electrical   OPEN     1 pin, 324.1 ps at SS
others       PASS     lock, design, bench, size, structure, crossings, macros, grid, corners, parasitics, sdc,
                      constrained, exceptions, levels (197,127 cells at both levels), goals
===========  =======  =========================================================================================

Netlist simulations (``make sims FLAT_JOBS=3`` on run 19b and final12, at commit ``d558e7b``): ISO PASS, SCAN
PASS, XPROP PASS, CELLS PASS (runs/sims-iso.log, runs/sims-scan.log, runs/sims-xprop.log). Flat timing
(runs/sims-flat-timing-final.log): the flat view equals the top with the tile's Liberty in every corner and
mode; crossing into the tiles setup +31.2 ps at SS, hold -3.3 ps in shift at FF. ``make sims`` ends in error
because flat timing has violated views. VDD_SE sum 0.542% (``make ir-sum``).

Picture: ``runs/img/qdb-final.png`` (``make qdb-picture STAGE=final``). Excerpts (verdicts, worst setup path
at SS, worst hold path at FF, global-route congestion after the hold sessions, figures):
``runs/qdb-run19b-excerpts.txt``, made by ``scripts/run_excerpts.sh run19b``.

Notes moved from the scripts
----------------------------

- Feeders (``flow/qdb/clock_balance.tcl``): hung straight on the nearest ungated nets, the late leaves loaded
  them, so that the clock gates on those nets, and 300 registers behind those gates, came 20 ps later (test
  on run 18's placed top). Each group of late leaves gets a feeder buffer at its middle instead.
