qdb place8 and place9: upright SRAMs, balanced clock, route stage
=================================================================

Runs of ``make qdb-final NUM_CORES=8`` on the tile views of final10. Figures at SS and FF were read again on
``3_place.odb`` and ``4_cts.odb`` in a session with one corner loaded (placement parasitics). The route stage
of place7 had stopped at the SRAMs' pins; see the Top floorplan document, Macros.

Changes
-------

========  ===================================================================================================
Run       Change
========  ===================================================================================================
place8    SRAMs upright (SRAM I R0, pins west; SRAM R MY, pins east) in a band of 36.45 um, with an M5 macro
          grid over them (commit ``1ddaa46``). Clock tree b of run record qdb-cts7.
place9    Band of 44.55 um, with an 8.79 um channel under the SRAMs (commit ``13e29f7``); five BUFx12 ahead of the
          registers' root, so that the top's registers land with the tiles' (commit ``72fb383``); global route
          may end with overflow; route stage without the stock metric reports (commit ``c2c8062``).
========  ===================================================================================================

Results
-------

====================================  ===================  ===================
Figure                                place8               place9
====================================  ===================  ===================
Setup slack before repair, SS         -443.0 ps            -453.0 ps
Setup slack after repair, SS          -50.0 ps             +2.9 ps
Hold slack, FF, placed                not read             -12.5 ps
Standard cells, placed                not read             30,375
Cell area, placed                     not read             4,127.4 um2
SLVT share, placed                    not read             6.4% (1,958)
Hold buffers in the tree stage        6,507 (cells 28,102  281
                                      to 34,609)
Tile clock pins, SS                   258.4-313.6 ps (b)   289-348.5 ps
Top registers' mean arrival, SS       380.9 ps (b)         509.8 ps
Setup slack after the tree, SS        -5.3 ps (b)          +0.6 ps
Global-route overflow                 1,040 edges          0
====================================  ===================  ===================

place8's global route overflowed beside the SRAMs, which filled the band from top to bottom: nets between the
band's halves had only M6 over the SRAMs, and some went round through the tile row, where the tiles leave no
horizontal track (``congestion.rpt``: 702 horizontal and 136 vertical edges, most at x = 280 to 320 um). In
place9 the channel under the SRAMs takes them, and global route ends with no overflow (M2 15.9%, M3 21.2%, M4
12.8%, M5 3.9%, M6 7.7%, M7 0.1% of capacity).

With the registers' delay, tile pins at 289 to 348.5 ps plus the tile's own 135 to 208 ps give the tile
registers a mean near 500 ps, and the top's registers a mean of 509.8 ps; the tree stage's hold repair fell
from 6,507 buffers to 281.

Worst setup endpoints of place9 after the place stage's repair, SS:

::

  u_picker.predicted[1][63]$_SDFF_PN0_/D   1112.72 1109.85   2.87 (MET)
  g_clamp[6].u_iso_hold/D                  1101.38 1096.14   5.24 (MET)
  u_picker.predicted[1][27]$_SDFF_PN0_/D   1105.32 1097.21   8.12 (MET)

Not met or not checked
----------------------

- The first route stage of place9 did not end: the stock reports' reg-to-reg ``report_checks -from`` ran for
  more than 10 minutes after the stage's work and was stopped, so its database was never written. The stage
  was run again without them.
- Before the route stage's repair, the tree stage left hold misses in a one-corner session: -162.5 ps at SS
  and -97.8 ps at FF on ``u_regs.axi_rdata[*]`` (from ``rst_n``), -81.0 ps at FF on a scan input.
- Insertion through a tile: about 350 ps to the tile pins plus the tile's own tree, against 350 ps.
- Outline 610.632 x 154.17 um, 3.96 to 1, against about 5 to 1.

Route stage
-----------

The second route stage of place9 (commit ``c2c8062``) ran global route with no overflow, the flow's repair,
antenna repair and detailed routing:

::

  [INFO DRT-0199]   Number of violations = 9802.    (0th iteration)
  [INFO DRT-0199]   Number of violations = 559.
  [INFO DRT-0199]   Number of violations = 22.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 406456 um (M2 94,995, M3 172,100, M4 83,508, M5 24,104, M6 31,495, M7 251 um)
  Total number of vias = 375745.
  [INFO DRT-0267] cpu time = 03:10:13, elapsed time = 00:27:20, peak = 16546.25 (MB)

The global-route stage took about 35 minutes, most of it in hold repair of ``u_regs.axi_rdata[*]`` at
-310.4 ps, which the flow's two-corner session reports and a one-corner session does not (see above), and
about 9 minutes in antenna repair, although ASAP7 has no antenna rules.

A later test on this database gave the detailed router the other nets' old wires as ordinary wires: it left
685 nets open and crashed. Held nets are since given to the router as special wires (``flow/qdb/eco_route.tcl``).

Notes moved from the scripts
----------------------------

- Clock gates with a tree of their own: such a gate sits on a register leaf, so its registers come that
  tree's depth after the others. The AXI gate's 79 registers came at 565 ps against a mean of 454 ps at SS,
  and hold from ``rst_n`` missed by 145 ps. Fix: the gate moves up the register tree by one level less than
  its own tree's depth (``flow/qdb/post_cts.tcl``).
- Route stage: the stock reports' reg-to-reg ``report_checks -from`` never returned at the top (45 minutes),
  since ``scan_mode`` selects the clock ahead of the registers that the port budgets refer to. Fix:
  ``SKIP_REPORT_METRICS`` (``flow/qdb/route.mk``).
