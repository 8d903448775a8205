qdb run 23: the top from an empty build
=======================================

Run 23 builds the top from committed files on an empty build folder (the machine was new; run 22's build
was gone), on the tile of final13 (runs/qdb_tile-final13.rst): ``make qdb-final``, six threads in every
session. Flow of ``8e517a7`` at the start; the routed step's rule on nets on ports changed twice during the
run (below).

Routed step
-----------

- First try (flow of ``8e517a7``, nets on ports held with their ports on their special nets): the routing
  after the sessions (clock held) stopped with DRT-0222, ``core_clk`` and ``clk_axi_out`` not visited by any
  guide (copy of the log in the run's scratch folder, not committed).
- Second try (``7b9584d``, nets on ports held only with every net held): the routing after the sessions ran;
  the fix round's routing (every net held) stopped with DRT-0222 at about 2,900 ports (``disp_data``,
  ``cmpl_data`` and the others).
- Rule taken back (``217138e``): nets on ports are routed again, as up to run 22. In the clock round this is
  the rule of ``7b9584d`` (both leave every net on a port to the router), so that round's sessions, routing
  and fix sessions stood; the fix round's routing was run by hand with the committed script and command
  line of ``flow/qdb/frame.mk``, and ``hold_routed.done`` was touched by hand after the stamp's hash had been
  rewritten by ``make``. ``make qdb-final`` then ran the clean stage and the final stage.

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Route stage                     0 overflow; detailed routing 0 violations, 31 min (5_2_route.log)
Routed sessions                 func SS hold -2.4 to +25.3 ps (44 nets changed); func FF hold -25.2 to +7.0 ps
                                (10,076 nets); shift SS +17.7 to +25.0 ps (18); shift FF +7.0 to +7.0 ps
                                (883); func SS setup +0.8 to +10.5 ps (62)
Routed again, clock held        259 clock nets held, 378 routed again (``core_clk`` and ``clk_axi_out`` among
                                them) with every signal net; 5,964 new or resized cells legalised; 0 overflow;
                                0 violations, 33 min (hold_routed_route.log)
Fix round                       func FF hold +7.7 to +18.6 ps (2 nets); func SS, shift FF nothing to mend
                                (+33.8, +15.0 ps); func SS setup -16.4 to +20.3 ps (12 nets)
Fix round, routed again         38,696 nets held, 3,094 routed again (nets on ports among them); 10 cells
                                legalised; 0 overflow; 0 violations after the sixth pass, 12 min
                                (fix_routed_route.log)
Clean stage, round 0            113 corner-spacing markers, 92 patches, 16 patched before, 1 without a clear
                                patch, 4 on M4 (corner_routed_0_1.log); pass 2: 27 markers, 0 patches, 2
                                without a clear patch
Clean stage, round 1            6 markers left (2 without a clear patch, 4 on M4), 11 signal nets named, 263
                                nets' wires taken off (free_routed_1.log); 38,522 held, 3,268 routed again;
                                violations 1,254 after the first pass, 8 at the end of 45 passes, 34 min;
                                105 corner-spacing markers, 84 patches, 0 without a clear patch, 2 on M4;
                                pass 2: 21 markers, all patched before
Clean stage, round 2            2 markers left (M4), 3 signal nets named, 87 nets' wires taken off; 38,657
                                held, 3,133 routed again; violations 690 after the first pass, 4 at the end of
                                47 passes, 28 min; 75 markers, 54 patches, 0 without a clear patch, 2 on M4
                                (178.693 125.016 um, 294.229 151.224 um); pass 2: 21 markers, all patched
                                before
Final stage                     6_final.odb, GDS with the tiles merged; 38,265 cells, SLVT 5.2%
                                (``make qdb-vt STAGE=final``)
==============================  ================================================================================

Sign-off
--------

Whole run, ``signoff run signoff/qdb.toml -j 8 --record`` (figures in runs/signoff.csv; excerpts in
runs/qdb-run23-excerpts.txt): SIGNOFF FAIL, 26 passed; failed: drc, clocks; open: routing.

- slack: pass, setup +22.3 ps at func SS, hold +8.8 ps at func FF, +9.7 ps at shift FF.
- clocks: fail, clock slew 119.32 ps at TT (limit 60 ps) at 20 of 4,593 pins, all on the leaf
  ``clknet_leaf_55_clk_top_regs``: its BUFx12 and a CTS load cell (``clkload32``) sit at x 177.1 um, its 20
  registers at x 218.3 to 273.5 um, as placed since the clock tree stage (``4_cts.odb``); the leaf cut of
  ``flow/qdb/clock_leaves.tcl`` (50 um) did not split it; the cause is not yet found. Port skew 47.6 ps
  (limit 58.8 ps). The pending row was added after this run; the clocks check run alone with it (``--only clocks --out
  build/signoff/qdb-r23-clocks``): open.
- routing: open, 2 corner-spacing misses on M4 (``clknet_3_0_1_clk_top`` to ``disp_data[639]`` at 178.693
  125.028 um, ``net14193`` to ``rast_data[17]`` at 294.229 151.236 um), the two M4 markers that the clean
  stage does not patch; router violations 2.
- drc: 0 markers on the deck's 199 windows; failed only because the pending row of run 22 (qdb:drc) had
  nothing to match; the row is removed.
- lvs, ir (VSS 1.57%), gatesim, rtl, levels, goals, mutants, coverage and the others: pass.
- Figures: 38,504 placed cells, 4,809.0 um2 of cells, 405,368 um of wire, 37.63 mW at the peak workload.

Netlist simulations on run 23 and final13: ISO, SCAN (70 chains), XPROP and CELLS pass (runs/sims-iso.log,
runs/sims-scan.log, runs/sims-xprop.log). Flat timing of 18 views (runs/sims-flat-timing-final.log): 3
views miss hold, each on a path from a port: flat func SS -2.9 ps (``rast_data[50]`` to
``u_input.spare_quad[50]``), func FF -0.8 ps and shift FF -10.1 ps into the tiles (``cmpl_data[453]``
through ``input683`` to ``u_tile7/u_cmpl.arrived_region[5]``); the hierarchical views meet them. Clock
arrivals (runs/qdb-run23-arrivals.txt): tile pins 242.1 to 305.9 ps at SS, registers' mean 473.1 ps.

Weaknesses
----------

- The clean stage leaves M4 corner-spacing markers (no M4 patch) and routes the nets on ports again in
  each round; both M4 misses of this run are between a net on a port and another net.
- The fix round's routing was run by hand (above); ``make qdb-final`` on an empty build runs it by rule.
- The tile under this run (final13) differs from final12 on the same files; the flow does not repeat
  exactly across machines.
