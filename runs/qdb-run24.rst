qdb run 24: leaf cut without wire buffers, nets on ports held, clock-skew ECO
=============================================================================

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

Run 24b: clock-skew ECO
-----------------------

The clocks miss of run 24 was one register. A clock-skew ECO stage was added after the clean stage
(``8a948ed``, ``5ddcf3e``: ``flow/qdb/eco_skew.tcl``, ``make qdb-skew-routed``, ``QDB_SKEW_REGS``); the clean
stage now writes ``5_9_clean.odb`` and this stage ``5_route.odb``. The clean stage's stamp does not hash the
recipe, so it stood; its result was copied by hand from ``5_route.odb`` to ``5_9_clean.odb`` (same content
as the new rule writes), and ``make qdb-final`` then ran the ECO stage and the final stage.

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
ECO                             ``g_clamp[7].u_iso_hold`` moved from ``clknet_leaf_35_clk_top_regs_span5`` to
                                ``clknet_feeder_14``, ``clkbuf_leaf_35_clk_top_regs_span5`` removed
                                (skew_routed.log)
Routed again, every net held    42,166 nets held, 76 routed again (``clknet_feeder_14`` and nets without a
                                wire, such as unread inputs); 0 violations (skew_routed_route.log)
Patch pass                      15 corner-spacing markers, 0 patches, all patched before (skew_corner_1.log)
Final stage                     38,675 cells, SLVT 5.1%
==============================  ================================================================================

Whole sign-off run, ``signoff run signoff/qdb.toml -j 8 --record``: SIGNOFF FAIL, 28 passed; failed: clocks,
only on its pending row (qdb:clocks), which had nothing left to match and is removed.

- clocks: every item passes: port skew of core_clk 39.0 ps at func SS (``u_picker.g_tile[2].sent[1]``),
  40.3 ps at TT and 40.7 ps at FF (``g_clamp[7].u_iso_hold``) against 58.8 ps; scan_clk 45.8 ps at shift SS
  against 500 ps; clock slew 44.4 ps at TT against 60 ps.
- routing: pass (no pending row).
- slack: setup +45.2 ps at func SS, hold +17.0 ps at func FF and shift FF.
- drc (2,016 s), lvs, ir (VSS 1.57%), gatesim, rtl, levels, goals, mutants, coverage and the others: pass.
- Figures: 38,914 placed cells, 4,839.6 um2 of cells, 405,610 um of wire, 37.56 mW at the peak workload.

Netlist simulations on run 24b and final13: ISO, SCAN (70 chains), XPROP and CELLS pass (runs/sims-iso.log,
runs/sims-scan.log, runs/sims-xprop.log). Flat timing of 18 views (runs/sims-flat-timing-final.log): every
view met; worst flat hold +3.9 ps at shift FF into the tiles (``input619``), flat func SS setup +22.9 ps
into the tiles (run 23: 3 views missed hold on paths from ports). Clock arrivals
(runs/qdb-run24b-arrivals.txt): tile pins 249.0 to 294.2 ps at SS, registers' mean 469.5 ps. VDD_SE drop
sum 0.554% (runs/ir-sum.log).

Whole sign-off run and release run on run 24b, pending rows removed (flow of ``5ddcf3e``, at commit
``9d10fdd``), run side by side with six jobs each:

- ``signoff run signoff/qdb.toml -j 6 --record``: SIGNOFF PASS, 29 passed (figures in runs/signoff.csv,
  unchanged from the run before; excerpts in runs/qdb-run24b-excerpts.txt).
- ``signoff run signoff/qdb.toml -j 6 --release --out build/signoff/qdb-release``: SIGNOFF PASS, 30 passed.

Weaknesses
----------

- The clean stage's result was copied by hand once to its new name (above); an empty build writes it by rule.
- ``QDB_SKEW_REGS`` names the register that this placement and tree left late; a rebuild that places the
  tree differently needs the list taken again from sign-off's clocks check.
- Run 24 started from run 23's placement in the same build folder; the stages before the clock tree were not
  run again in this run.

Notes moved from the scripts
----------------------------

- Routed sessions (``flow/qdb/eco.tcl``): with the constraints read before the extracted parasitics, the
  sessions of run 24 took the port budgets' reference register 8 ps later at FF than sign-off did. The
  constraints are now read after the extraction (commit ``33014c9``).
- Hand-off views of run 24b (``scripts/handoff_views.tcl``): ``write_timing_model`` relates arcs only to clocks
  on input ports. Behind the AXI gate's ``axi_clk`` and the forwarded ``axi_clk_fwd`` the AXI ports got no arc,
  and ``clk_axi_out`` one from itself. The generated clocks and the delays against them are left out of the
  Liberty view's constraints, so that ``core_clk`` reaches those registers through the gate.
