qdb place3: per-tile isolation flops, band core, clock pins at the centre, scan chains by columns
===============================================================================================

Placement of ``qdb`` at commit ``6130fae`` (``make qdb-place NUM_CORES=8``), with the tile views of final10.
Timing at SS and FF with ideal clocks and placement parasitics, from ``make qdb-report STAGE=place``; congestion
from a global route of ``3_place.odb`` on M2 to M7 with the platform's adjustment of 0.25 and five congestion
iterations. No setup repair runs in the place stage of this flow.

Changes from place2
-------------------

=============================================  ==============================================================
Cause in place2                                Change
=============================================  ==============================================================
one clamp enable of 2,448 loads across 600 um  ``g_clamp[t].u_iso_hold``: a copy of ``iso_active`` a tile,
(760 ps to tile 7's clamps)                    fenced with the tile's clamps (RTL, UPF, UPF check)
scan links up to 100 um across the centre:     top chains ordered in 4 um columns inside each clock cluster
the ungated clock's flops ordered by height    (``flow/qdb/scan_stitch.tcl``)
rows under the tiles without taps              rows under the tiles removed after macro placement; core set
(``tapped_rows`` 21.44%)                       to the band after global placement (``band_core.tcl``)
``repair_timing`` stopped by ODB-0373          ``SKIP_PIN_SWAP = 1``
``core_clk`` at the west edge, 540 um from     ``core_clk`` and ``scan_clk`` at the middle of the north edge
tile 7
=============================================  ==============================================================

Two trials stopped in the floorplan before this run: a core set to the band in ``initialize_floorplan``
(``IFP-0002 u_tile0 ... does not fit in the core area``), and the band core from macro placement on
(``GPL-0119 instance u_tile0 height is larger than core``).

Results
-------

::

   slow setup -1408.1 ps   slow hold 31.3 ps   fast setup -925.3 ps   fast hold -8.6 ps
   tns max -378247.6
   cells 30,491 standard cells, 4,149 um2, 24.6% of the band (16,855 um2); SLVT 5.8%
   4,592 scan flip-flops in 6 chains of 765 to 766, 349 links between clock nets buffered

=======================  ==================  ==================
Figure                   place2              place3
=======================  ==================  ==================
Setup slack, SS          -1,844.7 ps         -1,408.1 ps
Global-route overflow    49,924 (same probe) 0
Wire length, global      790,242 um          446,776 um
Early sign-off, placed   FAIL (tapped_rows)  PASS (5 checks)
=======================  ==================  ==================

The worst path is now ``g_clamp[7].u_iso_hold`` to ``scan_out[67]``: the clamp of tile 7's ``scan_out[5]``
(AND2x2) drives 94.5 fF towards the west edge (533 ps), then one BUFx16f drives the rest (831 ps), against an
output budget of 30% of the period (788.2 ps required). ``g_clamp[7].u_iso_hold/D`` misses by 1,190 ps: its
input ``iso_next`` comes from ``u_power`` at the centre through ``idle``, the AND of every unit's and tile's idle
flag.

A trial repair on ``3_place.odb`` (``runs/qdb-place3-repair.tcl``, not a flow stage, log excerpt in
``runs/qdb-place3-repair.log``): ``repair_design`` took the setup slack from -1,408.1 to -373.5 ps, and
``repair_timing -setup -skip_pin_swap`` to -229.2 ps, where it stayed on ``scan_out[58]`` from iteration 2,200
to 2,640; it was then stopped.

Not met or not checked
----------------------

- Setup slack at SS: -1,408.1 ps, and -229.2 ps after the trial repair, against -59 ps.
- ``make upf-check`` on ``3_place.odb``: 9,442 supply pins of cells added by placement are on no supply net
  (the flow runs ``global_connect`` only in its final report); clamps and domains pass.
- Hold at FF -8.6 ps before the clock tree; not repaired in this stage.

Next
----

- Tile scan ports: ``scan_out`` of tiles 4 to 7 runs 300 to 540 um to the west edge inside 788 ps in func.
  Their pins belong beside their tiles.
- ``iso_next`` fans out to eight flops along the die: the copies need their own launch register.
- ``global_connect`` after detailed placement.
