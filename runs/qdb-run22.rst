qdb run 22: the routed top cleaned of the router's corner-spacing misses and of the fix round's shorts
=====================================================================================================

Run 22 is run 21 (runs/qdb-run20.rst) with the clean stage added after the routed step: ``make
qdb-clean-routed`` and ``make qdb-final`` with the flow of ``b972bc6``. Six threads in every session.

The routed step's rules and scripts (``flow/qdb/eco.tcl``, ``flow/qdb/eco_route.tcl``, its parameters) are
unchanged since run 21, and its stamp ``hold_routed.sha`` was the same; its output is now named
``5_9_held.odb``. That file is run 21's ``5_route.odb``, copied by hand (sha1 in
``build/qdb-run22-held.sha``), not written again by the rule. ``make qdb-final`` from committed files on an
empty build runs the whole flow, the clean stage included.

Cause
-----

- While the routed step routes again, held nets are special wires (fixed for the router). The detailed
  router does not check corner spacing (M2 and M3: convex corners 0.02 um apart) against special wires:
  sign-off's routing check found 32 corner-spacing misses on the first round's database alone
  (``5_9_rerouted.odb``), each against a clock net, where the router had reported 0 violations; and 118 on
  run 21's final database, with 2 shorts.
- The shorts (``_00131_`` to ``_06833_``, ``net5723`` to ``net6744``, M2) are among the 10 violations that
  the fix round's router kept through 64 passes: it cannot move the held side.

Clean stage (``flow/qdb/frame.mk``, ``clean_routed.done``)
----------------------------------------------------------

- ``flow/qdb/eco_corner.tcl``: the router's rule check (``drt::check_drc``, guides removed) over the block;
  each corner-spacing marker on M2 or M3 between two shapes whose corners face each other across it gets a
  patch (a RECT in one net's wire) that carries one shape along the axis of the smaller gap, 10 nm past the
  other shape's edge (or 20, 30 nm), so that the two run side by side. A patch must meet no shape of another
  net, keep 40 nm ahead of it on its track free, and bring no corner of another net's shape ahead of it
  within 22 nm. Markers with no clear patch, markers on other layers and shorts are written to
  ``ECO_OUT.left.rpt``. Up to 3 passes a round (``QDB_CORNER_PASSES``), until a pass makes no patch.
- ``flow/qdb/eco_free.tcl``: takes the wires off every signal net that a left marker names and every signal
  net with a pin within 1 um of one (``QDB_FREE_NEAR``); ``eco_route.tcl`` (``ECO_HOLD all``) then routes
  them again with every other net held; then patch passes again. At most 2 such rounds
  (``QDB_FREE_ROUNDS``). Clock nets stay held.
- The rule check of OpenROAD reads more markers than sign-off's routing check on the same database (about
  110 spacing, 490 end-of-line keep-out and 70 end-of-line markers that sign-off does not report, and 21
  corner-spacing markers that a patch does not remove, patched again in every pass); the clean stage acts
  on corner spacing and shorts only.

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Round 0, pass 1                 160 corner-spacing markers, 2 shorts; 154 patches; left: 1 without a clear
                                patch, 5 on M4 (corner_routed_0_1.log)
Round 0, passes 2 and 3         27 markers each, 21 patches each (the same 21 markers)
Round 1, free                   8 markers left, 13 signal nets named, 259 nets' wires taken off
                                (free_routed_1.log)
Round 1, routed again           39,519 nets held, 3,274 routed again (ports included); violations 1,444 after
                                the first pass, 4 after the seventh and to the end (1 spacing, 3 end-of-line
                                keep-out, M2), 13 min (free_routed_route_1.log)
Round 1, passes 1 to 3          129 markers, 126 patches (2 without a clear patch, 1 on M4); then 24 and 24
Round 2, free                   3 markers left, 3 nets named, 64 nets' wires taken off (free_routed_2.log)
Round 2, routed again           39,682 held, 3,111 routed again; 4 violations from the seventh pass on, 11 min
Round 2, passes 1 to 3          72 markers, 70 patches (1 without a clear patch: ``_06686_`` and ``_15256_``
                                on M2 at 232.966 112.986 um, 1 on M4); then 23 and 23
==============================  ================================================================================

Sign-off
--------

Whole sign-off run (``signoff run signoff/qdb.toml -j 8``, not recorded) on run 22's final database:

- pass: lock, placement, size, design, structure, grid, equiv, parasitics, electrical, slack (36 of 36
  items), crossings, corners, macros, power, lvs, coverage, bench, gatesim, exceptions, clocks,
  constrained, sdc, ir, mutants.
- routing: open, 1 corner-spacing miss on M2 (``_06686_`` to ``_15256_`` at 232.968 112.995 um), the marker
  that round 2 left without a clear patch.
- drc: fail, 1 marker of M2.S.6 (corner-to-corner spacing 20 nm) at 232.97 113.00 um, the same spot.
- rtl and levels: the run was stopped before they ended, to update the pending list; a second whole run
  with ``--record`` was cut by the machine's replacement, so runs/signoff.csv has no row of run 22 and its
  reports were lost with the build folder.

Netlist simulations on run 22 (its netlist is run 21's, byte for byte): ISO, SCAN (70 chains), XPROP and
CELLS pass (runs/sims-iso.log, runs/sims-scan.log, runs/sims-xprop.log); flat timing of 18 views, every
view met (runs/sims-flat-timing-final.log). Clock arrivals: runs/qdb-run22-arrivals.txt.

Tests on copies of the build
----------------------------

- Incremental detailed routing (``global_route -start_incremental``, the changed nets' wires destroyed,
  ``-end_incremental``, ``detailed_route``) on the fix round's database, every other net an ordinary wired
  net: the router stopped with DRT-1231 (``u_scoreboard.u_order.g_entry[16].value[6]$_DFF_P_/D`` has no
  access point; no cell near it new or moved) after 6 min, twice; no pin of a standard cell lacked a
  preferred access point after ``pin_access``. Not adopted.
- Sign-off's routing check (``--only routing``, on copies) of the first round's database
  (``5_9_rerouted.odb`` of run 21): 32 corner-spacing misses (M2 4, M3 28), each against a clock net.
- One patch pass on run 21's ``5_route.odb``: sign-off's routing check 118 corner-spacing misses to 7 (the
  markers without a clear patch and the M4 one), no new miss; the 2 shorts stayed.
- One patch pass on M4 as on M2 and M3 (an earlier form of the script): 12 rect-only misses, 9 spacing misses
  and 1 short on M4 that the check had not had before; M4 is left to the routing rounds since.
- ``eco_free.tcl`` and ``eco_route.tcl`` on run 21's ``5_route.odb`` with the router's 10 violations: 111
  nets freed; the router ended at 0 violations.
- Round 1's result alone (``5_9_corner1_3.odb``): sign-off's routing check found 2 corner-spacing misses on
  M2 (``_00024_`` to ``_06958_``, ``_06958_`` to ``_08931_``), the two markers without a clear patch.
- A third round by hand on run 22's ``5_9_corner2_3.odb`` (2 left markers, 65 nets' wires taken off), flow
  of ``b972bc6`` with the patch pass of ``f1a9847``: 3,112 nets routed again (the nets on ports among them),
  router at 8 violations to the end; 82 corner-spacing markers, 58 patches, 1 without a clear patch
  (``cmpl_data[253]`` and ``net840``, both routed again in that round). Routing again made a new unmendable
  marker as it mended the old one.
- The same round with the nets on ports held (their ports left on their special nets; ``eco_route.tcl``
  with the port condition removed): no crash; 42,653 nets held, 140 routed again; router at 8 violations to
  the end (16 min); 45 corner-spacing markers, 23 patches, 0 without a clear patch; sign-off's routing
  check (``--only routing``) on that database: PASS, 0 misses, wire length 4.0889e+05 um. The flow held nets on ports
  from ``8e517a7``; in run 23 (an empty build) the router then stopped with DRT-0222 (ports not visited by any
  guide) in both routings of the routed step, and the rule was taken back: nets on ports are routed again.

Weaknesses
----------

- The router is still blind to corner spacing against held nets; the clean stage mends what it leaves
  afterwards, with patches and with further routing rounds, each of which routes the ~2,900 nets on ports
  again and so makes new misses of its own (129 after round 1, 72 after round 2).
- Markers where no patch is clear are mended only by routing again, which is not sure to converge within
  ``QDB_FREE_ROUNDS``.
- Each pass patches again the 21 markers that OpenROAD's rule check keeps reporting and sign-off's routing
  check does not: those wires carry duplicate patches.
- Corner spacing on M4 (CORNERONLY 0.048, spacing 0.04) is not patched.
- ``5_9_held.odb`` of run 22 was copied by hand from run 21's ``5_route.odb`` (see above).
