qdb place4 and place5: tile scan ports beside the tiles; clamp-enable gate in the fence; supplies
=================================================================================================

Placements of ``qdb`` with ``make qdb-place NUM_CORES=8`` and the tile views of final10, reported as in place3
(ideal clocks, placement parasitics, no setup repair in the place stage). Each placed database then had the
trial repair of ``runs/qdb-place3-repair.tcl`` (``repair_design``, ``repair_timing -setup -skip_pin_swap``,
``detailed_placement``), which is not a flow stage.

Changes
-------

========  ===================================================================================================
Run       Change
========  ===================================================================================================
place4    Tile t's 16 scan ports in the north channel beside the tile (commit ``da987e0``). In place3 the
          tiles' ``scan_out`` ran up to 540 um to the west edge and set the worst slack after repair.
place5    The gate that makes tile t's clamp enable from ``g_clamp[t].u_iso_hold`` joins the tile's fence
          (``flow/qdb/clamps.tcl``); ``global_connect`` after detailed placement (``flow/qdb/supplies.tcl``).
========  ===================================================================================================

Results
-------

==============================  ============  ============  ============
Figure                          place3        place4        place5
==============================  ============  ============  ============
Setup slack, SS, placed         -1,408.1 ps   -1,146.8 ps   -1,534.0 ps
TNS, SS                         -378,247.6    -355,695.6    -448,111.7
Hold slack, FF                  -8.6 ps       -4.9 ps       -5.0 ps
Setup slack after trial repair  -229.2 ps     -186.4 ps     -324.7 ps
Global-route overflow           0             0             not run
Wire length, global route       446,776 um    415,195 um    not run
Standard cells                  30,491        30,400        30,400
UPF check on 3_place.odb        FAIL (9,442   not run       PASS
                                supply pins)
==============================  ============  ============  ============

After the trial repair, place4's worst path is ``disp_data[1983]``, -186.4 ps, from ``g_clamp[7].u_iso_hold``
through the clamp-enable gate, which global placement had pulled 100 um west towards ``scan_mode``'s pin
(``runs/qdb-place4-repair.log``). With that gate fenced beside the flop (place5) the worst path is the loop
from ``g_clamp[7].u_iso_hold`` through the clamp of tile 7's ``t_idle`` to ``idle`` at the centre and back to
``g_clamp[7].u_iso_hold/D`` through ``iso_next``, -324.7 ps (``runs/qdb-place5-repair.log``): 540 um of wire
in one cycle.

Diagnosis
---------

The copies of ``iso_active`` sit beside their tiles, so each copy's own clamp of ``t_idle`` feeds ``idle`` and
``iso_next``, which comes back to the copy in the same cycle. That path can only matter in DRAIN, where the
copies do not change, but no timing exception is written for it: a multicycle or false path needs its proof
or bench assertion first. The fix is in the RTL, for example ``t_idle`` registered after its clamp beside each
tile, with the drain condition checked for a quad sent to a tile in the cycle before.

Not met or not checked
----------------------

- Setup slack at SS after repair: best -186.4 ps (place4, trial repair), against -59 ps.
- The outline ratio is 4.37 (``make floorplan-check`` on place4: target 4.5 to 5.5): the tile is 104.22 um
  tall against about 87 um in the plan.
- place5 was not routed globally.

Notes moved from the scripts
----------------------------

- With the clamp-enable gate left free, tile 7's enable took 680 ps on its way from the gate, which global
  placement had pulled towards ``scan_mode``'s pin at the west edge.
