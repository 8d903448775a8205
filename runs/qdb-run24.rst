qdb run 24: leaf cut without wire buffers, nets on ports held, clock-skew ECO
============================================================================

Run 24 builds the top again from the clock tree stage on run 23's placement (same build folder, tile
final13): ``make qdb-final``, six threads in every session, flow of ``310cb18`` at the start and
``a1e3ba3`` from the routed step on (the routed step's stamp was computed after that commit, so the routed
step, the clean stage and the final stage ran with it and their stamps hold it).

Changes
-------

- ``flow/qdb/clock_leaves.tcl`` (``310cb18``): the tree builder's wire buffers (``wire*``,
  ``max_length*``) on a register leaf are taken out first and their loads put back on the leaf, which is
  then cut by span as a whole; dummy loads (``clkload*``) go from leaves that are cut or lose wire buffers.
  Cause found for run 23's clocks miss: ``clkbuf_leaf_55_clk_top_regs`` reached registers from x 27 to
  273 um through ``wire7197``; with a buffer among its loads the leaf was not taken for a leaf and left
  whole, while ``wire7197`` was cut as a leaf of its own (tree stage run by hand on run 23's placement with
  a print of the leaf before the cut, in a scratch folder).
- ``flow/qdb/eco_route.tcl`` (``a1e3ba3``): nets on ports are held like other nets; their ports move to
  nets of their own (``eco_port_PORT``, no wire) while the router runs. Test before adoption: one clean
  round on run 23's result (``5_route.odb``, the 2 M4 markers freed): 193 nets routed again, router at 4
  violations after 64 passes, then 48 corner-spacing markers, 29 patches, none on M4; sign-off's routing
  check on it (``--only routing``, configuration in the build folder pointing at the test database): pass.

Stages
------

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Clock tree stage                5 wire buffers taken out of 4 leaves; 153 leaves, 39 cut at 50 um into 65
                                more, 42 dummy loads out; 68 register leaves under 15 feeders (4_1_cts.log)
Clock tree stage, sign-off      clocks check on ``5_3_fillcell.odb`` (copy, ``--only clocks``): pass, clock
clocks check on the route       slew 47.8 ps at TT, port skew 55.0 ps at SS (``g_clamp[7].u_iso_hold``)
stage's database
Route stage                     0 overflow; detailed routing 0 violations, 25.6 min (5_2_route.log)
Routed sessions                 func SS hold +15.2 to +25.1 ps (22 nets changed); func FF -19.4 to +20.6 ps
                                (11,337 nets); shift SS +43.2 ps, nothing to mend; shift FF +20.3 to +20.3 ps
                                (96 nets); func SS setup +6.6 to +21.9 ps (67 nets)
Routed again, clock held        268 clock nets held, 366 routed again; 6,367 new or resized cells legalised;
                                0 overflow; 0 violations after 5 passes, 22 min (hold_routed_route.log)
Fix round                       func SS hold +38.4 ps, shift FF +17.0 ps, nothing to mend; func FF +8.2 to
                                +17.0 ps (2 nets); func SS setup +17.1 to +22.7 ps (20 nets)
Fix round, routed again         42,112 nets held (nets on ports among them), 131 routed again; 12 cells
                                legalised; 0 overflow; 0 violations after 4 passes, 4.7 min
                                (fix_routed_route.log)
Clean stage, round 0            77 corner-spacing markers, 62 patches, 12 patched before, 3 on M4
                                (corner_routed_0_1.log); passes 2 and 3: 1 and 0 patches
Clean stage, round 1            3 markers left (M4), 5 signal nets named, 179 nets' wires taken off
                                (free_routed_1.log); 0 violations after 4 passes, 1.6 min; 35 markers, 20
                                patches, none left; pass 2: 0 patches; no round 2
Final stage                     6_final.odb, GDS with the tiles merged; 38,676 cells, SLVT 5.1%
                                (``make qdb-vt STAGE=final``)
==============================  ================================================================================

The whole routed step and clean stage took 61 min (routed sessions to the end of the clean stage), against
about 2 h in run 23, since the clean rounds route a few hundred nets instead of about 3,100.

Sign-off
--------

Whole run, ``signoff run signoff/qdb.toml -j 8 --record`` (figures in runs/signoff.csv; excerpts in
runs/qdb-run24-excerpts.txt): SIGNOFF FAIL, 27 passed; failed: routing; open: clocks.

- routing: every rule, open, short and inside item passes (router violations 0); the check failed only on
  the pending row qdb:routing, which had nothing left to match; the row is removed.
- clocks: open, port skew 60.4 ps at func SS (limit 58.8 ps) at 1 of 3,430 port registers,
  ``g_clamp[7].u_iso_hold`` at 529.4 ps against a mean of 469.1 ps; clock slew 44.4 ps at TT (limit 60 ps),
  the run 23 miss (119.3 ps) is gone.
- slack: pass, setup +45.2 ps at func SS, hold +17.0 ps at func FF and shift FF.
- drc, lvs, ir (VSS 1.57%), gatesim, rtl, levels, goals, mutants, coverage and the others: pass.
- Figures: 38,915 placed cells, 4,839.8 um2 of cells, 405,610 um of wire, 37.57 mW at the peak workload.

Netlist simulations on run 24 and final13: ISO, SCAN, XPROP and CELLS pass (build/sims-r24.log; the
committed logs are those of the run after the ECO, below).
