qdb place1 and place2: first placements of the top
===================================================

Placement of ``qdb`` with the tile's placed abstract (68.04 x 104.22 um): outline 610.632 x 139.86 um from the
tile's size, macros and pins by script, scan swap at the floorplan, timing-driven and routability-driven global
placement, six chains stitched after it, clamp fences, resizing and detailed placement. Timing at SS and FF
with 5% derates, the register files' 10%, 35 ps (setup) and 10 ps (hold) uncertainty, ideal clocks and
placement parasitics; no timing repair runs in this stage. Runs were started with the ORFS targets of the
frame (``do-floorplan do-place`` on ``flow/qdb/config.mk``); figures from ``report_wns``, ``report_tns`` and
``report_checks`` on ``3_place.odb``, congestion from ``global_route -allow_congestion -congestion_iterations
5``. Utilisation is the standard-cell area over the band's rows (16,665 um2).

Trials before place1
--------------------

Each of these stopped the flow and changed a script:

- ``RSZ-3006 Failed to insert buffer before loads for net g_clamp[0].u_d_data.g_and.pass``: the resizer
  cannot buffer a net whose loads are dont_touch, and every clamp enable and ``scan_en`` has such loads. The
  clamps and clock gates are no longer marked; only the two clock mux cells are. The clamps kept their
  masters all the same (2,440 AND2x2_ASAP7_75t_L, 8 OR2x2_ASAP7_75t_L after placement).
- Clamp counts of 260 to 305 a tile after timing-driven placement: the resizer had buffered tile outputs
  ahead of their clamps, which puts a VDD cell on a net that floats while VDD_SE is off. The 2,448 tile output
  nets are now dont_touch, from the macro step on (earlier, the floorplan's pin swaps hit ODB-0373 on them).
- ``GPL-0307 RePlAce divergence detected`` with the stock step bound: three quarters of the core are tiles.
  ``MAX_PLACE_STEP_COEF = 1.02`` converges.
- ``GPL-0304 ... steplength being nan``: fence regions count a placement blockage as their own fixed area
  (``Utilization: -0.062 %`` for each ``clamps_tile`` region). The fences are now made after global placement
  and bind only the detailed placer.
- Rows removed from the tile row instead of blocked: detailed placement stopped in ``check_placement`` with
  ``vector::_M_range_check: __n (which is 352) >= this->size() (which is 105)``. The rows stay, under a hard
  blockage, and their taps are removed.
- ``DPL-0036`` on 75 ``wire*`` and ``place*`` buffers: the scan ports beside tile 0 put repair buffers in the
  blocked tile row, out of the detailed placer's reach. All 245 west pins now sit beside the band.

place1
------

::

   slow setup -2067.2 ps   slow hold 35.0 ps   fast setup -1576.9 ps   fast hold -6.8 ps
   tns max -379201.8
   scan_out[69] (output)   788.2 2855.4 -2067.2 (VIOLATED)
   u_picker.predicted[1][63]$_SDFF_PN0_/D   1112.6 2304.7 -1192.0 (VIOLATED)
   disp_data[1536] (output)   551.0 797.3 -246.3 (VIOLATED)
   [WARNING GRT-0115] Global routing finished with congestion.   overflow 34,110

Every worst path starts at ``u_power.iso_active``: it reaches all 2,448 clamps through one buffer tree that
``repair_design`` built by load, not by timing (620 to 760 ps to the clamps of tiles 6 and 7). Behind the
clamps:

- ``scan_out`` of tiles 6 and 7: the clamp (AND2x2) drives 540 um to the west edge, 1,295 ps in the clamp
  and 903 ps in one BUFx16f.
- ``u_picker.predicted[1]``: the clamp of ``tq_credit`` of tile 7 drives 58 fF towards the centre (549 ps,
  then 395 ps in the next gate), then the sum runs through 21 FAx1 and HAxp5 cells (920 ps): the stock adder
  map.
- Congestion lies between x = 225 and 375 um, over tiles 3 and 4 and the band above them (10,000 horizontal
  and 3,673 vertical boxes of 13,673), where the band's horizontal tracks are shared by every tile's records
  and backlogs on their way to the merge and picker, the spine and the two register files.

Fixes for place2: synthesis without the adder map and with ``-noabc`` in ``synth`` (as the tile), and
``PLACE_DENSITY`` 0.30 in place of 0.55, to spread the centre's cells.

place2
------

::

   slow setup -1844.7 ps   slow hold 38.0 ps   fast setup -1443.8 ps   fast hold -2.5 ps
   tns max -340866.8
   u_picker.predicted[1][59]$_SDFF_PN0_/D   1112.5 1842.6 -730.1 (VIOLATED)
   disp_data[2044] (output)   551.0 932.1 -381.5 (VIOLATED)
   [WARNING GRT-0115] Global routing finished with congestion.   overflow 28,880

The picker's sum after the clamp now takes 520 ps (was 920). The clamp enable tree is a daisy chain of five
BUFx24 of 123 to 132 loads each, 760 ps to tile 7's clamps, which now sets ``disp_`` too. Congestion fell
by 15% and stays between x = 225 and 375 um: spreading cells does not add tracks there.

Results
-------

=================================  ===========  ===========
Figure                             place1       place2
=================================  ===========  ===========
Worst setup slack, SS (ps)         -2,067.2     -1,844.7
Total negative slack, SS (ps)      -379,201.8   -340,866.8
Worst hold slack, FF (ps)          -6.8         -2.5
Global-route overflow              34,110       28,880
Standard cells                     29,295       31,852
Cell area (um2)                    4,137.2      4,508.0
Band utilisation (%)               24.8         27.1
SLVT share of cells (%)            10.9         6.1
Clamps, as instantiated            2,448        2,448
=================================  ===========  ===========

Early sign-off (``signoff run signoff/qdb.toml --early``): on the synthesised netlist, SIGNOFF PARTIAL with
lock, exceptions, constrained (19 of 19) and sdc (21 of 21) passed. On ``3_place.odb`` of place2 it fails
``placement: tapped_rows: 21.44 % (at most 2), of the rows lie over 30 um from a tap, as a row at (74.25,
5.67)``: the tile row's rows, kept for the detailed placer, have no taps.

Open
----

- Timing goal (-59 ps at SS) missed by 1,786 ps. No setup repair has run: ``repair_timing`` after placement
  stopped on ODB-0373 (a pin swap on a clamp, whose input net is dont_touch); it needs pin swaps and gate
  cloning off.
- The clamp enable needs a timing-driven tree, or a register a tile in the RTL.
- Congestion at the band's centre: the next floorplan moves the register files off the centre or raises the
  band, and is judged at global route.
- Taps of the tile row: the rows must leave the tile row without breaking the detailed placer.
- Clock tree, routing and the whole sign-off run were not run.

Pictures: ``runs/img/qdb-place.png`` (place2).
