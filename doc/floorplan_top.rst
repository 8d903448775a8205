Top floorplan
=============

The block ``qdb`` is a strip of 690.174 x 140.94 um with the eight hardened tiles ``u_tile0`` to ``u_tile7``
in a row along its south edge and a band of standard cells above them. The band holds the top's logic: the
input stage, scoreboard, both SRAMs, engine picker, completion merge, release walker, AXI registers, power
control and the clamps on every tile output. Every wide interface leaves on the north edge. AXI, the clocks,
reset and every test pin leave on the west edge, where the clock mux and the tile chains' scan gates sit. The
flow is ``flow/qdb/`` on the frame ``flow/flow.mk``. Floorplan figures are those of the floorplan check on the
floorplan database (Structural checks, section Floorplan targets).

Outline
-------

The outline follows from the tile's abstract, which ``flow/qdb/geometry.tcl`` reads in each run. Tile origins
step on 0.432 um, a common multiple of the site width (0.054 um) and of the M3, M4 and M5 track pitches, so
every tile's pins sit on the same tracks.

=========================  ===========================================================================
Figure                     Value and derivation
=========================  ===========================================================================
Tile                       78.03 x 90.99 um (run 31's floorplan; Tile floorplan, Outline), its height set
                           by the tile's synthesised cell area
Tile pitch                 85.968 um: 78.03 + 8.0 rounded to a multiple of 0.432 um (199 steps)
Channel                    85.968 - 78.03 = 7.938 um (limit 10 um)
West and east margins      5.184 um (12 x 0.432 um)
South margin               5.4 um (20 rows)
Band                       44.55 um above the tiles, 165 rows: the upright SRAMs (33.6 um) and a
                           routing channel of 8.79 um under them
Die width                  2 x 5.184 + 7 x 85.968 + 78.03 = 690.174 um
Die height                 5.4 + 90.99 + 44.55 = 140.94 um
Ratio                      690.174 / 140.94 = 4.90 to 1 (requirement about 5:1, check 4.5 to 5.5)
Die area                   97,273.1 um2 (limit 100,000 um2)
Core                       5.184 to 684.99 um by 97.47 to 139.86 um: the band, 1.08 um north margin
Rows                       157 rows of 679.806 um
=========================  ===========================================================================

The floorplan starts with a core from 5.4 um up, since ``initialize_floorplan`` refuses macros larger than the
core (IFP-0002). Once the tiles are placed, ``flow/qdb/keepout.tcl`` removes the 341 rows under them and
their halo and puts a blockage there, so the tile row has no rows, taps or rails. After global placement
``flow/qdb/band_core.tcl`` sets the core to the band, since the detailed placer indexes rows from the core's
south edge.

Global placement runs with ``PLACE_DENSITY`` 0.35, above the band's own utilisation (27%).

Macros
------

``flow/qdb/macros.tcl`` finds the macros by master and name and places them FIRM before the macro placer,
which then finds nothing to move.

==============================  ===========  =====================================  ==============
Instance                        Master       Place (lower left)                     Orientation
==============================  ===========  =====================================  ==============
``u_tile``\ *t*, t = 0 to 7     qdb_tile     x = 5.184 + 85.968 t, y = 5.4          R0
``u_scoreboard.u_sram_issue``   fakeregfile  west half of the band's centre, top    R0, pins west
``u_scoreboard.u_sram_retire``  fakeregfile  east half of the band's centre, top    MY, pins east
==============================  ===========  =====================================  ==============

The register files are 8.36 x 33.6 um with every signal pin on their west edge on M4. They stand upright,
side by side with 2 um between them, centred on the die's middle and against the core's north edge. SRAM R is
mirrored, so each faces outwards into the band, where the scoreboard, merge and walker sit. Each is moved by
less than one track so that its pins' centres lie on M4 tracks. Turned by R90, every pin lay on one M4 track
along the south edge and the router found no access point for them (DRT-0073, run place7), so the band is
tall enough for them upright. The 8.79 um under them carries the nets between the band's halves. Without it
global routing overflowed on 1,040 edges beside the SRAMs (run place8).

Clamps
------

Each tile's 306 clamps (one AND2 or OR2 a tile output, ``g_clamp[t]``) are found by connectivity, as the
AND2 and OR2 cells that a tile output drives. They are fenced (EXCLUSIVE) with the tile's isolation flip-flop
``g_clamp[t].u_iso_hold`` and its enable gate right above their tile, over the tile's width, from the band's
first row up. The fence is sized for 30% utilisation of its rows: 306 x 0.087 um2 = 26.8 um2 in rows of
78.03 x 0.27 um gives 4.2, so 5 rows. The clamp inputs are the only VDD nets driven from VDD_SE, so they stay
a few um long, and the dispatch buses run straight north from the clamps.

The fences are made after global placement (``flow/qdb/clamps.tcl``), because global placement with fences
beside a blockage diverged (GPL-0304, run place1). Timing-driven global placement already puts each clamp
between its tile pin and its north pin, and the detailed placer moves it into its fence.

The clamps and the clock gates are not marked dont_touch, because the resizer cannot buffer a net one of whose
loads is marked (RSZ-3006), and every clamp enable and ``scan_en`` has such loads. The clock gates are
dont_use (``ICG*``), so they keep their size. The two cells of the clock mux are marked. The 2,448 nets from
tile outputs to their clamps are dont_touch from the macro step on, so that no buffer is put on a net that
floats while VDD_SE is off. The floorplan's timing repair runs before that, since its pin swaps reconnect the
clamps (ODB-0373).

West end
--------

The west end of the band holds the clock mux and the scan gates of the 64 tile chains
(``u_scan_in_gate`` and ``u_scan_out_gate``, module ``qdb_scan_gate``, one AND2 a chain and direction).
``flow/qdb/west_end.tcl`` places them after global placement:

- the 128 scan gates in an exclusive fence of 56 sites (3.024 um) along the core's west edge, from 2.16 um
  above the band's first row to the core's north edge, each starting at its pin's height;
- the two cells of the clock mux (``u_clocks.u_clock_mux``) east of the fence at its lower edge, beside the
  clock pins at the south end of the west edge.

Global placement alone leaves a two-pin gate anywhere along its long net, which is why each gate is moved to
its pin.

Each tile chain is gated with ``scan_mode`` beside its west pin, in both directions. The AND2 on
``scan_in[6+8t+k]`` drives the long net along the band to ``u_tile``\ *t*\ ``/scan_in[k]``. The net from the
tile's ``scan_out[k]`` runs through its clamp above the tile and back along the band to the AND2 that drives
``scan_out[6+8t+k]``. These nets are up to 730 um long (tile 7). In func ``scan_mode`` is 0, so the tile's
``scan_in`` nets are constant 0, the ``scan_out`` ports are constant 0, and the long ``scan_out`` nets end at a
gate held by case analysis, so none of them is timed. In shift both gates pass, and the nets are timed at
10 ns. The top's own six chains start and end at the west end and have no gate.

Pins
----

=====  ======  =====  ===================  ==============================================================
Edge   Pins    Layer  Size (um)            Order
=====  ======  =====  ===================  ==============================================================
north  2,740   M5     0.024 x 0.24         ``flow/qdb/pin_order.txt``, west to east
west   244     M4     0.24 x 0.024         north to south, below
south  0
east   0
=====  ======  =====  ===================  ==============================================================

The north edge carries only the wide interfaces, each pin on its own track, in the order of
``flow/qdb/pin_order.txt``: cores 0 to 15, the rasterizer and retire ports, then cores 16 to 31. The file is
written by ``flow/qdb/make_pin_order.tcl`` and is frozen at RTL freeze. Each core's 83 pins (``disp_valid``,
``disp_data``, ``disp_credit``, ``cmpl_valid``, ``cmpl_data``, bits ascending) span the x range of that
core's pins on its tile's north edge, taken from the tile's abstract, so every dispatch and completion bus
runs straight north through its clamps. The 84 ``rast_`` and ``ret_`` pins are three M5 tracks apart
(0.144 um), centred on the channel between tiles 3 and 4 (x = 345.087 um), and push the facing ends of cores
15 and 16 aside by 0.3 um.

The west edge carries, north to south:

#. the AXI ports in channel order (``aw``, ``w``, ``b``, ``ar``, ``r``), 98 pins;
#. ``clk_axi_out``, ``rst_n``, ``scan_mode``, ``scan_en``;
#. ``scan_in[k]`` and ``scan_out[k]`` in pairs, k = 0 to 69;
#. ``scan_clk`` and ``core_clk``, at the south end, beside the band's first rows where the clock trunk
   starts.

They are spread over the band's height, from 97.39 to 140.44 um, each on an M4 track. A repair buffer on a net
from beside the tile row would have no row within reach of the detailed placer. ``flow/qdb/pins.tcl`` stops
if a port is left without a place.

Power grid
----------

The top and its SRAMs are on VDD, the tiles on VDD_SE, and VSS is shared. The tiles' VDD pins join net
VDD_SE. The tile row, from the tiles' south edge to the top of their halo, is its own voltage domain (region
``tile_row``), so the band's grid stops at its edge.

=====  ============================  =======================================  ============================
Layer  Band (VDD, VSS)               Tile row (VDD_SE, VSS)                   Connection
=====  ============================  =======================================  ============================
M1/M2  rails, 0.018 um               none                                     M1-M2, M2-M5
M5     0.12 um, pitch 5.4 um         tile's own                               M5-M6
M6     0.288 um, pitch 5.4 um        tile's pins                              M6-M7, cut pitch 0.078 um
M7     0.544 um, pitch 10.8 um       0.544 um, pitch 5.4 um                   M7-M8
M8     1.6 um, pitch 5.4 um          1.6 um, pitch 10.8 um                    M8-M9, cut pitch 0.114 um
M9     1.6 um, pitch 25 um, pins     1.6 um, pitch 25 um, pins                bumps
=====  ============================  =======================================  ============================

The tiles' M6 pins join the tile row's M7 straps through a macro grid with a halo of 5 um east and west and
1 um north and south. The halos close the 7.938 um channels between tiles. At 4 um, pdngen left M6 gaps of
1.8 um in the channels (PDN-0179).

In each 25 um of M9 the band has VSS at the pitch's start and VDD 2 um east of it. The tile row has VSS at the
same place and VDD_SE 4 um east of it, so no VDD strap meets a VDD_SE strap end to end. The two grids leave
1 um between them, and ``flow/qdb/pdn_join.tcl`` bridges each pair of VSS straps across it, so VSS is one net
in metal.

The SRAMs' M4 supply pins run east-west. A macro grid over each SRAM, with a halo of 1 um, joins them
upwards: M5 straps every 1.35 um, M6 and M7 straps every 2.7 um (M6-M7 cut pitch 0.078 um), and M7-M8 vias to
the band's M8. The band's M7 stops at the macro grid's edge. The band's M8 is every 5.4 um, because the SRAMs'
current runs along M8 to the VSS bumps: with M8 every 10.8 um VSS dropped 2.64% at SRAM R (run 15), and every
5.4 um 1.57%. Both figures rest on the feed points of a separate 50 um grid for each rail, not on the bump
array below. The band's M8 pairs keep 1.0 um between VSS and VDD, M8's wide-metal spacing.

The band's M5 pairs stop at the SRAMs' halo too. West of u_sram_issue the band's rows end 4.98 um past
their last M5 pair (329.424 um to the halo at 334.712 um), and VDD drops most there: 2.183% at sign-off on run
32, at the clock buffers at the rows' end (Design review, row P-30).

Bumps stand on one array of 50 um pitch, 14 columns by 3 rows. Centred on the die, the array would start at
x = 20.087 um. It starts on the nearest VDD M9 strap instead, at x = 12.184 um, so that every 16 um pad covers
one M9 strap of each net: VSS 2 um west of the site, VDD at the site and VDD_SE 2 um east of it. The two rows
over the tile row lie evenly about its middle, and the third row is over the band. The supply and
VSS alternate along every row and column. Counted from 0 at the south-west site, a site whose column plus row
is odd holds the supply of its region (VDD over the band, VDD_SE over the tile row), and every other site
holds VSS.

==============  ===========================================================================================
Figure          Value
==============  ===========================================================================================
Pitch           50 um between neighbouring sites, centre to centre, in x and in y
Pad             16 um, fed at three points on the M9 strap of its net under it: at the site's y and 8 um
                above and below it
Columns         x = 12.184 + 50 i um, i = 0 to 13
Rows            y = 25.895 and 75.895 um over the tile row, 125.895 um over the band
Sites           42
VDD             7, in the band row from x = 62.184 to 662.184 um
VDD_SE          14, 7 in each row over the tile row
VSS             21
==============  ===========================================================================================

The rows follow the tile's height: the tile row's middle is at 5.4 + 90.99 / 2 = 50.895 um. Those above are
of the top's floorplan database built at commit 33bf668, whose tile is 78.03 x 90.99 um as in run 31's
floorplan (329 rows for 3,900.6 um2 of cells).

By column, VDD_SE would stand in every other column, 100 um apart, and one or two tiles (by the columns'
parity) would have no VDD_SE bump over them. The alternation in both directions puts a VDD_SE bump in every
column, and 1 or 2 over each tile. With the supply on the odd sites, the band's VDD bumps end 62.2 um from the
west edge and 28.0 um from the east edge. On the even sites they would end 12.2 um and 78.0 um from them.

``make power-sources`` (``scripts/power_sources.tcl``) finds the tile row and the M9 straps in the floorplan
database and writes the feed points into sign-off's configuration. ``make bump-check`` holds the feed points to
the array (Structural checks, section Bump array). Nothing in the flow reads the bump sites. pdngen places the
M9 straps by its own offsets, and only sign-off's drop analysis uses the feed points.

Signals use M2 to M7. M8 and M9 carry power only.

Clocking
--------

``core_clk`` and ``scan_clk`` enter at the south end of the west edge and meet in the clock mux, selected by
``scan_mode``. The mux drives a trunk east along the band, at the mux's height above the clamp fences, to a
BUFx24 at the band's centre (``clkbuf_trunk_centre``, over the channel between tiles 3 and 4). The trunk's
about 337 um get BUFx24 repeaters at most 90 um apart (``CLOCK_TRUNK_REPEAT``), and its nets carry a rule of
three times the width and twice the spacing. ``flow/qdb/clock_tree.tcl`` builds the trunk and the tree below it
before the tree builder runs. The centre buffer drives two loads:

- The tiles' clock gate (``u_clocks.u_tile_clock_gate``), set to ICGx4 beside it. Its output drives a BUFx24
  root on the band's first row, which drives one BUFx24 over each half of the tile row. Each of those drives
  one BUFx24 over each pair of tile clock pins. A buffer over four pins drove 74 fF over 110 um (run 15), too
  much for the far pin.
- A chain of five BUFx12 and a BUFx24 root over every other clock load. The chain holds the top's registers
  back, so that they land with the tiles' registers, which come after the tile pins by the tile's own tree.
  Port budgets at both levels count from the mean arrival, so the two must agree.

Below the root:

- The tree builder gets the root's net and every gated net of more than 16 registers (the AXI gate's net
  among them), with BUFx12, clusters of at most 30 sinks and 40 um.
- Gated nets of 16 registers or fewer (the scoreboard's slot and entry gates) get no tree: each gate becomes an
  ICGx4 at the middle of its registers.
- ``flow/qdb/clock_leaves.tcl`` cuts each register leaf whose loads span more than 50 um (x plus y) and gives
  each part a copy of the leaf buffer on the same input net. The tree builder's wire buffers (``wire*``,
  ``max_length*``) are taken out of a leaf first and their loads put back on it, and a leaf that is cut or
  loses wire buffers also loses the tree builder's dummy loads. The tree builder does not hold its clusters
  to their diameter (leaves over up to 205 um, run 15).
- ``flow/qdb/clock_balance.tcl`` groups the register leaves whose registers come more than 30 ps after the
  mean into groups at most 80 um across. Each group gets a BUFx24 feeder at its middle, joined to the ungated
  clock net, within 160 um, that brings the group's registers nearest the mean. Later rounds move a feeder
  again while its registers are more than 15 ps off.
- ``flow/qdb/post_cts.tcl`` moves the AXI gate's clock pin up the register tree by one level less than its
  own tree's depth, since its registers otherwise come that tree's depth after the others.
- The SRAMs' clock pins are taken off the clock before the tree builder, which would otherwise put them on its
  macro tree with the tile pins. Afterwards each SRAM's two clock pins get a leaf buffer of their own beside
  them, on the input net of the leaf that drives the nearest register.

``axi_clk`` is the output of ``u_clocks.u_axi_clock_gate`` and leaves on ``clk_axi_out``. Clock wires are
estimated at M5's resistance (``flow/qdb/parasitics.tcl``). Insertion from the ``core_clk`` pin to the
registers of the top and of the tiles is measured on the routed top at SS, TT and FF, see the run record.

Constraints
-----------

``flow/qdb/qdb.sdc`` serves both modes, by ``SIGNOFF_MODE`` (func when unset, as in the flow).

====================  =====================================================================================
Mode                  Clocks, cases and port delays
====================  =====================================================================================
func                  ``core_clk`` 1,176 ps on port ``core_clk``; ``axi_clk`` generated on the axi clock
                      gate's output, edges 1, 2, 5 of ``core_clk``; ``axi_clk_fwd`` on ``clk_axi_out``;
                      ``scan_mode`` = 0, ``scan_en`` = 0 (in the flow, a false path from ``scan_en``).
                      ``rast_``, ``ret_`` 530 ps, ``disp_`` 590 ps, ``cmpl_`` 470 ps, at the mean arrival
                      of ``core_clk``; AXI 940 ps against ``axi_clk_fwd``; ``rst_n``, ``scan_clk``,
                      ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` 353 ps (30%)
shift                 ``scan_clk`` 10,000 ps on port ``scan_clk``; ``axi_clk_fwd`` on ``clk_axi_out``;
                      ``scan_mode`` = 1, ``scan_en`` = 1; every port 3,000 ps (30%) at the mean arrival of
                      ``scan_clk``
both                  uncertainty 35 ps setup, 10 ps hold; inputs driven by BUFx4_ASAP7_75t_L, outputs
                      loaded with 5 fF; slew at most 320 ps on every pin; derates 0.95 and 1.05 on cells
                      and nets, 0.90 and 1.10 on the register files (typical view only)
====================  =====================================================================================

The slew limit is the kit cells' own, set on the whole design so that it binds the tiles' inputs too. The
tile's Liberty (``write_timing_model``) gives its inputs no limit and scalar setup and hold values, taken at
an ideal input slew, while every tile input meets a kit cell inside the tile. Without the limit flat timing
missed setup into the tiles by 123.0 ps where the top with the tile's Liberty had no miss (run 18).

``axi_clk`` takes ``core_clk``'s port as its source. With the gate's own clock pin as the source, OpenSTA
did not return from the first timing update.

In the flow (``SIGNOFF_MODE`` unset) ``scan_en`` is not held by case analysis, so that the repair buffers its
SE loads and times the scan paths for hold. Its own paths are false there instead, because ``scan_en`` is 0
whenever ``scan_mode`` is. The assertion ``scan_en_static`` in ``qdb.sv`` states this, and the testbench
checks it in every run. Sign-off holds ``scan_en`` in both modes and reads no false path and no multicycle
path.

``scan_mode`` stays held at 0 in the flow's func mode, since its paths through the clock mux, the clamp
enables and the scan gates are not func paths. Held, its own net is never repaired, so the place stage
repairs the design once more with the case analysis lifted and the port's own net held
(``flow/qdb/post_detail_place.tcl``).

Budgets
-------

Each port budget leaves the time below from the mean clock arrival at the registers to the port, or from the
port to the capturing register's setup, at SS with 35 ps of uncertainty.

=============================  ==================================  ========================================
Ports                          Budget inside the block             Path
=============================  ==================================  ========================================
``disp_valid``, ``disp_data``  1,176 - 590 - 35 = 551 ps           tile dispatch register (tile's Liberty),
                                                                   clamp, output buffer
``rast_``, ``ret_``            1,176 - 530 - 35 = 611 ps           input or retire register at the centre
``cmpl_``                      1,176 - 470 - 35 = 671 ps           port to the tile's completion register
``disp_credit``                1,176 - 590 - 35 = 551 ps           port to the tile's credit register
AXI                            2,352 - 940 - 35 = 1,377 ps         AXI register, from ``clk_axi_out``
reset and test ports in func   1,176 - 353 - 35 = 788 ps           ``rst_n`` and the top's six chains
=============================  ==================================  ========================================

The tile chains' ports have no timed path in func (West end). Their nets would not fit the 788 ps: the first
full layout, with the tiles' scan ports at the west edge, missed it on ``scan_out`` of tile 7 by 229.2 ps
after a trial repair, over 540 um of wire (run place3).

Hold repair
-----------

The tree and global-route stages repair setup only. With both corners loaded, the AXI clock's latency mixes
them, and the route stage's hold repair did not converge (run place9). ``flow/qdb/eco.tcl`` repairs hold in
one mode at one corner a session, as sign-off times them, in the order func SS, func FF, shift SS, shift FF,
each for at most 800 of the resizer's iterations:

- after the tree, on the placed top (``make qdb-hold-placed``, margin 10 ps, placement parasitics), from
  ``4_1_cts.odb`` to ``4_cts.odb``;
- after routing (``make qdb-hold-routed``, margin 25 ps, at most 12,000 iterations), from ``5_3_fillcell.odb``,
  and a closing setup session at SS. Each session removes the fillers, estimates every net from placement,
  extracts the parasitics with the platform's cut resistances and reads them through a SPEF file, so that nets
  without wires keep their estimate, repairs hold and removes the wires of the nets it changed.
  ``flow/qdb/eco_route.tcl`` then legalises the new and resized cells in a session of its own with the others
  locked, holds the clock's nets (below), removes every other signal wire, routes the top again from global
  routing on with the route stage's settings and places fillers;
- a fix round on that database (``QDB_FIX_SESSIONS_routed``: func SS, func FF and shift FF hold at a 10 ps
  margin, then the setup session), in which scan links still short of the margin get a BUFx2 ahead of the SI
  pin alone and the electrical repair reads the routing. ``flow/qdb/eco_route.tcl`` then holds every net but
  those that the round changed, routes those and writes ``5_9_held.odb``;
- the clean stage (``make qdb-clean-routed``), which writes ``5_9_clean.odb``. The detailed router does not
  check corner spacing (convex corners 0.02 um apart on M2 and M3) against held nets, which are special wires
  while it runs, and cannot move a held net to mend a short. ``flow/qdb/eco_corner.tcl`` runs OpenROAD's rule
  check and gives one of each two facing shapes a patch that carries it past the other, where the patch is
  clear of other nets. M2 to M5 take rectangles only, so a patch is made only where it leaves its net's shapes
  on that layer as one rectangle along the layer's direction, at least the layer's width across. The patched
  database is then checked again in a session of its own (``flow/qdb/corner_check.tcl``), and a patch with a
  new marker within 100 nm is taken back, its marker left for the next step. ``flow/qdb/eco_free.tcl`` takes
  the wires off the signal nets at shorts and at markers that no patch mends, and those within 1 um, for
  ``eco_route.tcl`` to route again with the rest held; then patches again, at most two such rounds;
- the clock-skew ECO (``make qdb-skew-routed``, ``flow/qdb/eco_skew.tcl``), which writes ``5_route.odb``. It
  finds the port registers by query, as the fan-in of the outputs and the fan-out of the inputs, and measures
  their clock arrival at SS in func on this database's own extraction. Each one that comes more than
  ``QDB_SKEW_LATE`` (50 ps) after the registers' mean, and whose clock buffer drives it alone, moves to that
  buffer's input net, one buffer's delay earlier, and the buffer goes. The net is routed again with every
  other net held, and patch passes follow. With no register moved, the cleaned database is the stage's result.

A held net keeps the wire that the router wrote, copied from the routed database before the sessions, since
each session's extraction rewrites every wire it reads and drops the router's patches. While the router runs,
the net's wire is detached, its shapes and patches become special wires of the same net, and its pins leave
it; afterwards it gets its pins and wire back. A net is held if it is routed, no cell on it is new, resized or
moved, and no M1 or M2 shape of it lies over a new, resized or moved cell's pin. The router crashed on special
nets' pins (pin access), hence the cells' pins leave. A port left on a held net stopped the router with
DRT-0222 (not visited by any guide), so a held net's ports move to nets of their own (``eco_port_PORT``, no
wire) while the router runs, and come back with the pins. Held wires keep their resistance, not their coupling
to new neighbours.

In shift the SDC holds ``scan_en`` at 1, the AXI gate's test pin. OpenSTA then passes no edge through the gate
and leaves the AXI registers untimed, which sign-off times, so the shift sessions free ``scan_en``.

The routed step ends with a setup session at SS (``func:slow:setup``) that sizes and buffers and removes no
buffer, since hold buffers added in a row by separate sessions can cost setup. The same session repairs
``scan_mode``'s own net to the clock mux, with the mux released and the case analysis lifted. It repairs setup
to a margin of 20 ps, its electrical repair keeps 10% of margin on slew and load, and output ports more than
80 um from their driver get BUFx4 repeaters at most 80 um apart, since ``repair_design`` leaves nets to ports
as they are.

The func SS session lists the nets on paths with less than 60 ps of setup slack at SS, and the later sessions
hold them (dont_touch for that session only), since a repair at FF or in shift sees no func setup at SS.

The port delays count from the register nearest the mean arrival, which moves with the parasitics. Run 17's
record compares the routed sessions' slack with sign-off's.
