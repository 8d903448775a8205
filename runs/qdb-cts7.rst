qdb clock tree on place7: stock tree, own tile trunk
====================================================

Clock trees of ``qdb`` built on the placed database of place7 (``make qdb-cts NUM_CORES=8``), each followed by
the flow's setup and hold repair with the SDC read again (``flow/qdb/post_cts.tcl``). Arrivals were read on
``4_cts.odb`` in a session with the slow corner only (placement parasitics, clock wires at M5's resistance).
These trees were not routed: the route stage stopped at the SRAMs' pins (DRT-0073), which led to the upright
SRAMs of the next floorplan.

Trees
-----

=====  ====================================================================================================
Tree   Structure
=====  ====================================================================================================
a      Stock ``clock_tree_synthesis`` over the whole clock, BUFx12, SRAM clock pins off the tree and hung on
       the nearest register leaf after it (commit ``1323d65`` less ``clock_tree.tcl``).
b      ``flow/qdb/clock_tree.tcl``: the tiles' gate beside the mux at the north-centre clock pins, a BUFx24
       root on the band's first row and one BUFx24 over each half of the tile pins; a BUFx24 root beside the
       mux over every other load, and the tree builder on that root's net and the AXI gate's net.
c      As b, with a level of four BUFx24 over pairs of tile pins under the two branches.
=====  ====================================================================================================

Results at SS
-------------

===================================  ===============  ===============  ===============
Figure                               a                b                c
===================================  ===============  ===============  ===============
Tiles' gate, clock pin               307.1 ps         55.0 ps          55.0 ps
Tile clock pins                      502.4-614.6 ps   258.4-313.6 ps   301.0-328.2 ps
Top registers, mean                  846.8 ps         380.9 ps         380.9 ps
Top registers, largest               1,368.3 ps       560.8 ps         560.8 ps
Setup slack after repair, SS         +1.0 ps          -5.3 ps          -11.7 ps
Hold slack after repair, FF          -284.5 ps        -64.0 ps         -50.6 ps
Hold buffers inserted                3,471            1,110            682
===================================  ===============  ===============  ===============

Tree a put the tiles' gate on the macro tree at x = 92 um and balanced the tile pins against the registers
with chains of 23 delay buffers, so the AXI registers' clock came 380 ps after the mean and hold failed by
-475.6 ps at SS on ``u_regs.axi_rdata[*]``. Tree b takes the tile pins' arrival down by 245 to 300 ps. The
extra level of tree c is slower: 150 um of wire from the root to each branch dominates either way.

Not met
-------

- Insertion through a tile: tile pins at 258.4 to 313.6 ps (tree b) plus the tile's own 135 to 208 ps
  (``max_clock_tree_path`` of its slow view) is about 390 to 520 ps against 350 ps. The clock pins are at the
  middle of a 610 um strip, so the far tile pins are 300 um of wire away, and the tile's own tree is about
  190 ps.
- The top registers' mean arrival (380.9 ps) is itself above 350 ps.
