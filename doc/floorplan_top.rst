Top floorplan
=============

The block ``qdb`` is a strip with the eight hardened tiles ``u_tile0`` to ``u_tile7`` in a row along its south
edge and a band of standard cells above them. The band holds the top's logic: the input stage, scoreboard,
both SRAMs, engine picker, completion merge, release walker, AXI registers, power control and the clamps on
every tile output. Every wide interface, both clock inputs and the tiles' scan ports leave on the north edge; AXI, the
forwarded clock, reset and the top's test pins leave on the west edge. The flow is ``flow/qdb/`` on the frame ``flow/flow.mk``; the run records are in ``runs/``.

Outline
-------

The outline follows from the tile's abstract, which the floorplan script reads at each run. Tile origins step
on 0.432 um, a common multiple of the site width (0.054 um) and of the M3, M4 and M5 track pitches, so every
tile's pins sit on the same tracks.

=========================  ===========================================================================
Figure                     Value and derivation
=========================  ===========================================================================
Tile                       68.04 x 104.22 um (abstract of the placed tile)
Tile pitch                 76.032 um: 68.04 + 8.0 rounded to 0.432 um
Channel                    7.992 um (limit 10 um)
West and east margins      5.184 um (12 x 0.432 um)
South margin               5.4 um (20 rows)
Band                       44.55 um above the tiles, 165 rows: the upright SRAMs (33.6 um) and a routing
                           channel of 8.79 um under them
Die                        610.632 x 154.17 um: 2 x 5.184 + 7 x 76.032 + 68.04 by 5.4 + 104.22 + 44.55;
                           3.96 to 1
Core                       5.184 to 605.448 um by 110.7 to 153.09 um: the band (1.08 um north margin)
Rows                       110.7 to 153.09 um, 157 rows of 600.264 um
=========================  ===========================================================================

The floorplan starts with a core from 5.4 um up, since ``initialize_floorplan`` refuses macros larger than the
core (IFP-0002). Once the tiles are placed, ``flow/qdb/keepout.tcl`` removes the rows under them and sets the
core to the band, so the tile row has no rows, taps or rails, and the detailed placer's row index starts at
the band. With the rows removed and the core left at 5.4 um, the detailed placer stopped in a range check.

Global placement runs with ``PLACE_DENSITY`` 0.35, above the band's own utilisation (27%).

Macros
------

``flow/qdb/macros.tcl`` finds the macros by master and name and places them FIRM before the macro placer,
which then finds nothing to move.

==============================  ==========  ======================================  ===================
Instance                        Master      Place (lower left)                      Orientation
==============================  ==========  ======================================  ===================
``u_tile``\ *t*, t = 0 to 7     qdb_tile    x = 5.184 + 76.032 t, y = 5.4           R0
``u_scoreboard.u_sram_issue``   fakeregfile west half of the band's centre, top       R0, pins west
``u_scoreboard.u_sram_retire``  fakeregfile east half of the band's centre, top       MY, pins east
==============================  ==========  ======================================  ===================

The register files are 8.36 x 33.6 um with every signal pin on their west edge on M4. They stand upright, side
by side with 2 um between them, centred on the die's middle and against the core's north edge; SRAM R is
mirrored, so each faces outwards into the band, where the scoreboard, merge and walker sit. Each is moved by
less than one track so that its pins' centres lie on M4 tracks. Turned by R90 to fit a band of 30.24 um, every
pin lay on one M4 track along the south edge, and the router found no access point for them (DRT-0073 in the
route stage of place7, with every turned orientation); upright they need the taller band. They stand against
the core's north edge with 8.79 um of band under them: with no room under them (band of 36.45 um, place8) the
nets between the band's halves found only M6 over the SRAMs, and global routing overflowed on 1,040 edges,
most of them beside the SRAMs and, around them, over tile 3.

Clamps
------

Each tile's 306 clamps (one AND2 or OR2 a tile output: ``g_clamp[t]``) are found by connectivity, as the
AND2 and OR2 cells that a tile output drives, and fenced (EXCLUSIVE) with the tile's isolation flip-flop
``g_clamp[t].u_iso_hold`` right above their tile, over the tile's
width and from the first row above the halo up. The fence is sized for 30% utilisation of its rows: 306 x
0.087 um2 = 26.8 um2 in 68.04 um rows of 0.27 um gives 5 rows. The clamp inputs are the only VDD nets driven
from VDD_SE, so they stay a few um long; the dispatch buses then run straight north from the clamps.

The fences are made after global placement (``flow/qdb/clamps.tcl``), because global placement with fences
beside a blockage diverged (GPL-0304: the fence regions counted the blockage as their own fixed area). Timing-driven global placement already puts each clamp between its tile pin and its north pin, and
the detailed placer moves it into its fence.

The clamps and the clock gates are not marked dont_touch: the resizer cannot buffer a net one of whose loads
is marked (RSZ-3006 on ``g_clamp[0].u_d_data.g_and.pass``), and every clamp enable and ``scan_en`` has such
loads. The clock gates are dont_use (``ICG*``), so they keep their size. The two cells of the clock mux are
marked. The 2,448 nets from tile outputs to their clamps are dont_touch from the macro step on, so no buffer
is put on a net that floats while VDD_SE is off; the floorplan's timing repair runs before, since its pin swaps
reconnect the clamps (ODB-0373).

Pins
----

The north edge carries 2,870 pins on M5 (0.024 x 0.24 um), each on its own track, in the order of
``flow/qdb/pin_order.txt``: tile 0's scan ports, cores 0 to 3, tile 1's scan ports, and so on to core 15,
the rasterizer port, ``core_clk``, ``scan_clk``, the retire port, then cores 16 to 31, each tile's scan ports
after its four cores. The file is written by ``flow/qdb/make_pin_order.tcl`` and is frozen at RTL freeze.
Each core's 83 pins (``disp_valid``, ``disp_data``, ``disp_credit``, ``cmpl_valid``, ``cmpl_data``, bits
ascending) span exactly the x range of that core's pins on its tile's north edge, taken from the tile's
abstract, so every dispatch and completion bus runs straight north through its clamps. The 86 ``rast_``, clock
and ``ret_`` pins are three M5 tracks apart (0.144 um), centred on the channel between tiles 3 and 4, and push
the facing ends of cores 15 and 16 aside.

Tile t's 16 scan ports (``scan_in[6+8t+k]`` and ``scan_out[6+8t+k]``, k = 0 to 7) sit in the channel west of
the tile for t = 0 to 3 and east of it for t = 4 to 7, the outer margins included, so a tile's ``scan_out``
runs from its clamp up the band's height only. From the west edge (place3) those of tile 7 ran 540 um and
missed their 788 ps in func by 229 ps after repair.

The west edge carries 114 pins on M4 (0.24 x 0.024 um), north to south: the AXI ports in channel order
(``aw``, ``w``, ``b``, ``ar``, ``r``), ``clk_axi_out``, ``rst_n``, ``scan_mode``, ``scan_en``, then the
top's own chains, ``scan_in[k]`` and ``scan_out[k]`` in pairs, k = 0 to 5, all beside the band (110.62 to
139.36 um): a repair buffer on a net from beside the tile row would have no row within reach of the detailed
placer. ``flow/qdb/pins.tcl`` stops if a port is left without a place.

Power grid
----------

The top and its SRAMs are on VDD, the tiles on VDD_SE, and VSS is shared. The tiles' VDD pins join net
VDD_SE. The tile row is its own voltage domain (region ``tile_row``), so the band's grid stops at its edge.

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

In each 25 um of M9 the band has VSS at the pitch's start and VDD 2 um east of it; the tile row has VSS at the
same place and VDD_SE 4 um east of it, so no VDD strap meets a VDD_SE strap end to end. The two grids leave
1 um between them; ``flow/qdb/pdn_join.tcl`` bridges each pair of VSS straps across it, so VSS is one net in
metal. The SRAMs' M4 supply pins run east-west. A macro grid over each SRAM joins them upwards: M5 straps
every 2.7 um and M6 straps every 2.7 um, which meet the band's M7. Each SRAM draws 7.7 mW (11.0 mA) in
8.4 x 33.6 um. With the band's M8 every 10.8 um, VSS dropped 2.64% at SRAM R (run 15), about 10 mV of it on
M8 between the SRAMs and the VSS bump columns at x = 285 and 335 um; with M8 every 5.4 um, VSS dropped 1.57%
and VDD 1.19% (sign-off ir on run 15's layout with that grid). The band's M8 pairs keep 1.0 um between VSS and
VDD, M8's wide-metal spacing.

Signals use M2 to M7. M8 and M9 carry power only.

Clocking
--------

``core_clk`` and ``scan_clk`` enter at the middle of the north edge and meet in the clock mux
(``u_clocks.u_clock_mux``), which timing-driven placement puts below them. Each tile's clock pin is then at
most about 300 um of wire from the mux, against 600 um from the west edge, since the insertion to a tile's
registers has a 350 ps budget of which the tile itself takes up to 230 ps. The mux output
clocks the top's registers, both SRAMs, the axi clock gate and the tiles' clock gate. ``axi_clk`` is the
output of ``u_clocks.u_axi_clock_gate``, and leaves on ``clk_axi_out``.

The tree is built by ``flow/qdb/clock_tree.tcl`` before the tree builder runs. The mux drives two loads:

- The tiles' clock gate, moved beside the mux and set to ICGx4 (as ICGx1 it took 68 ps and gave 122 ps of
  slew at SS into the 40 um to the root, run 16). Its output drives a BUFx24 root on the band's first row,
  which drives one BUFx24 over each half of the tile row; each of those drives one BUFx24 over each pair of
  tile clock pins. With one buffer over four pins, 74 fF over 110 um, ``u_tile7/core_clk`` came 63 ps after
  its buffer with 188 ps of slew at FF (run 15); over pairs, the tile pins came at 280 to 299 ps at SS against
  294 to 342 ps (tree stage, placement parasitics, run 17 against run 15).
- A chain of five BUFx12 and a BUFx24 root over every other clock load. The tree builder gets that root's
  net and the AXI gate's output net (79 registers), with BUFx12, clusters of at most 30 sinks and 40 um.
  Gated nets of 17 registers or fewer (the scoreboard's slot and entry gates, 348 of them) get no tree: each
  gate becomes an ICGx4 at the middle of its registers. As ICGx1 where the placer left them, 1,553 clock pins
  had up to 178 ps of slew at TT against 60 ps (place9).
- The tree builder does not hold its clusters to their diameter: in run 15 leaves of 30 to 34 registers
  spread over up to 205 um (113.4 ps of slew at TT at 139 clock pins, and ``u_scoreboard.u_order.read_ptr[2]``
  81.5 ps after the mean at SS behind two wire buffers). ``flow/qdb/clock_leaves.tcl`` cuts each register
  leaf whose loads span more than 50 um (x plus y) and gives each part a copy of the leaf buffer on the same
  input net (run 17: 53 of 153 leaves cut into 70 more). The tree builder's own wire repair puts buffers
  (``wire*``, ``max_length*``) on leaves that reach far registers; with such a buffer among its loads a leaf
  was taken for an upper level and left whole: in run 23 ``clkbuf_leaf_55_clk_top_regs`` reached registers
  from x 27 to 273 um through ``wire7197``, which was cut as a leaf of its own, and the leaf's 20 registers at
  x 218 to 273 um kept their buffer at x 177 um (119.3 ps of clock slew at TT, sign-off's clocks check). The
  script now takes those wire buffers out first and puts their loads back on the leaf, which is then cut as
  a whole; a leaf that is cut, or whose wire buffers went, loses the tree builder's dummy loads (``clkload*``,
  sized for the whole leaf; in run 23 one copy drove nothing but one) and its buffer moves to its first
  part's middle. Tree stage on run 23's placement: 5 wire buffers out of 4 leaves, 39 of 153 leaves cut into
  65 more, 42 dummy loads out; at TT with placement estimates the worst register or gate clock pin went from
  121.9 ps to 99.2 ps.
- The tree builder clusters the registers around the band's middle: leaves of registers 200 um west of it
  hang on a level-3 buffer at the middle behind wire buffers, and ``u_regs.cfg_addr[4]`` came 107.5 ps after
  the mean at SS (port skew against 58.8 ps, run 18). ``flow/qdb/clock_balance.tcl`` groups the register
  leaves (buffers, and small gates without a tree) whose registers come more than 30 ps after the mean into
  groups at most 80 um across, gives each group a BUFx24 feeder at its middle, and joins the feeder's input
  to the ungated clock net, within 160 um, that brings the group's registers nearest the mean; later rounds
  move a feeder again by the delays then measured, while it is more than 15 ps off. Hung straight on the
  nearest nets, the leaves loaded them so that 300 gated registers behind them came 20 ps later. Test on run
  18's placed database (slow corner, placement parasitics): 62 leaves under 13 feeders, registers 432.9 to
  513.0 ps against 432.9 to 577.9 ps, mean 476.7 ps against 474.4 ps.

The AXI gate sits on a register leaf, and its own tree adds three levels, so its registers came about 110 ps
after the others (565 ps against a mean of 454 ps at SS, place9), and ``rst_n`` to ``u_regs.axi_rdata[*]``
missed hold by 145 ps. After the tree builder, ``flow/qdb/post_cts.tcl`` moves the gate's clock pin up the
register tree by one level less than its own tree's depth (two levels), one level being left for the gate
that the other gated registers pass as well.

The chain holds the top's registers back by about 100 ps at SS, so that they land with the tiles' registers,
which come after the tile pins by the tile's own tree (135 to 208 ps in its slow view). Port budgets at both
levels count from the mean arrival, so the two must agree. The SRAMs' clock pins are taken off the clock before
the tree builder, which would otherwise put them on its macro tree with the tile pins. Afterwards each SRAM's
two clock pins get a leaf buffer of their own beside them, on the input net of the leaf that drives the
nearest register on the same clock (``flow/qdb/post_cts.tcl``); hung on that leaf itself, they put 30 um of
wire on it, and its registers saw up to 126.7 ps of slew at SS (run 16). Clock wires are estimated at M5's
resistance (``flow/qdb/parasitics.tcl``).

Run records ``qdb-cts7`` and ``qdb-route9`` give the arrivals. The clock pins sit at the middle of a 610 um
strip, so the far tile pins are 300 um of wire away, and the tile's own tree takes about 190 ps. Insertion
through a tile is then about 500 ps at SS, against the plan's 350 ps, and is listed as open.

Constraints
-----------

``flow/qdb/qdb.sdc`` serves both modes, by ``SIGNOFF_MODE`` (func when unset, as in the flow).

====================  =====================================================================================
Mode                  Clocks, cases and port delays
====================  =====================================================================================
func                  ``core_clk`` 1,176 ps on port ``core_clk``; ``axi_clk`` generated on the axi clock
                      gate's output, edges 1, 2, 5 of ``core_clk``; ``axi_clk_fwd`` on ``clk_axi_out``;
                      ``scan_mode`` = 0, ``scan_en`` = 0 (in the flow, a false path from ``scan_en``).
                      ``rast_``, ``ret_`` 530 ps, ``disp_`` 590 ps,
                      ``cmpl_`` 470 ps, at the mean arrival of ``core_clk``; AXI 940 ps against
                      ``axi_clk_fwd``; reset and test ports 353 ps (30%)
shift                 ``scan_clk`` 10,000 ps on port ``scan_clk``; ``axi_clk_fwd`` on ``clk_axi_out``;
                      ``scan_mode`` = 1, ``scan_en`` = 1; every port 3,000 ps (30%) at the mean arrival of
                      ``scan_clk``
both                  uncertainty 35 ps setup, 10 ps hold; inputs driven by BUFx4_ASAP7_75t_L, outputs
                      loaded with 5 fF; slew at most 320 ps on every pin; derates 0.95 and 1.05 on cells
                      and nets, 0.90 and 1.10 on the register files (typical view only)
====================  =====================================================================================

The slew limit is the kit cells' own, set on the whole design so that it binds the tiles' inputs too. The
tile's Liberty (``write_timing_model``) gives its inputs no limit and scalar setup and hold values, taken at
an ideal input slew, while every tile input meets a kit cell inside the tile. Without the limit the flow left
414 tile inputs over 320 ps at SS (``u_tile7/tq_data[7]`` 831.6 ps, ``u_tile7/rst_n`` 818.6 ps, run 18), and
flat timing missed setup by 123.0 ps behind ``u_tile7/rst_n`` where the top with the tile's Liberty had no miss.

``axi_clk`` takes ``core_clk``'s port as its source: with the gate's own clock pin as the source, OpenSTA did
not return from the first timing update.

In the flow (``SIGNOFF_MODE`` unset) ``scan_en`` is not held by case analysis, so that the repair buffers its
4,952 SE loads and times the scan paths for hold; held, it was never buffered (249.7 ns of slew at the SE pins,
place9). Its own paths are false there instead: ``scan_en`` is 0 whenever ``scan_mode`` is, which the assertion
``scan_en_static`` in ``qdb.sv`` states and the testbench checks in every run. Timed, they led the repair of
run 11 (setup -104.6 ps at the tiles' clock gate, hold -217.1 ps at ``u_regs.read_word[2]``'s SE pin). Sign-off
holds ``scan_en`` in both modes and reads no false path and no multicycle path.

``scan_mode`` stays held at 0 in the flow's func mode, since its paths through the clock mux and the clamp
enables are not func paths; held, its inverter to the eight tiles' clamp-enable gates was never repaired
(INVx1 ``_36369_``, 1.399 ns of slew at SS, run 15). The place stage repairs the design once more with the
case analysis lifted and the port's own net held (``flow/qdb/post_detail_place.tcl``).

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
reset, scan ports in func      1,176 - 353 - 35 = 788 ps           reset and scan paths
=============================  ==================================  ========================================

In place3 (Run records) ``scan_out`` of tile 7 missed its 788 ps by 1,408.1 ps before repair, and by 229.2 ps
after a trial repair, while the tiles' scan ports sat at the west edge, up to 540 um from their clamps. They now
sit in the channel beside each tile.

Hold repair
-----------

The tree and global-route stages repair setup only. With both corners loaded, the AXI clock's latency mixes
them: the route stage's hold repair saw -310 ps on ``u_regs.axi_rdata[*]`` where one corner shows -162 ps
(place9), ran for 1,460 s and did not converge. ``flow/qdb/eco.tcl`` repairs hold in one mode at one corner a
session, as sign-off times them, in the order func SS, func FF, shift SS, shift FF, each for at most 800 of
the resizer's iterations:

- after the tree, on the placed top (``make qdb-hold-placed``, margin 10 ps, placement parasitics), from
  ``4_1_cts.odb`` to ``4_cts.odb``;
- after routing (``make qdb-hold-routed``, margin 25 ps, at most 12,000 iterations), from ``5_3_fillcell.odb``,
  and a closing setup session at SS. Each session removes the
  fillers, estimates every net from placement, extracts the parasitics with the platform's cut resistances
  and reads them through a SPEF file, so that nets without wires (changed by an earlier session) keep their
  estimate, repairs hold and removes the wires of the nets it changed. ``flow/qdb/eco_route.tcl`` then legalises the new
  and resized cells in a session of its own with the others locked, holds the clock's nets (below), removes
  every other signal wire, routes the top again from global routing on with the route stage's settings and
  places fillers;
- a fix round on that database (``QDB_FIX_SESSIONS_routed``: func SS, func FF and shift FF hold at a 10 ps
  margin, then the setup session), in which scan links still short of the margin get a BUFx2 ahead of the SI
  pin alone and the electrical repair reads the routing; ``flow/qdb/eco_route.tcl`` then holds every net but
  those that the round changed, routes those and writes ``5_9_held.odb``;
- the clean stage (``make qdb-clean-routed``), which writes ``5_9_clean.odb``. The detailed router does not check
  corner spacing (convex corners 0.02 um apart on M2 and M3) against held nets, which are special wires while
  it runs, and cannot move a held net to mend a short: run 21 ended with 118 corner-spacing misses and 2 shorts
  in sign-off's routing check. ``flow/qdb/eco_corner.tcl`` runs OpenROAD's rule check and gives one of each
  two facing shapes a patch that carries it past the other, so that they run side by side, where the patch
  is clear of other nets; ``flow/qdb/eco_free.tcl`` takes the wires off the signal nets at shorts and at
  markers that no patch mends, and those within 1 um, for ``eco_route.tcl`` to route again with the rest
  held; then patches again, at most two such rounds (runs/qdb-run22.rst);
- the clock-skew ECO (``make qdb-skew-routed``, ``flow/qdb/eco_skew.tcl``), which writes ``5_route.odb``: each
  register of ``QDB_SKEW_REGS`` whose clock buffer drives it alone moves to that buffer's input net, the
  buffer goes, the net is routed again with every other net held, and patch passes follow. Run 24:
  ``g_clamp[7].u_iso_hold``, alone at x 538 um behind ``clkbuf_feeder_14`` (BUFx24) and a BUFx12 with that
  one load, both beside it, came 60.4 ps after the registers' mean at SS against sign-off's 58.8 ps, the
  one clocks miss; the stage took 5 min (runs/qdb-run24.rst). A register that does not match stops the stage.

A held net keeps the wire that the router wrote (copied from the routed database before the sessions, since
each session's extraction rewrites every wire it reads and drops the router's patches). While the router runs,
the net's wire is detached, its shapes and patches become special wires of the same net (fixed for the
router, which otherwise moves any ordinary net's wires), and its pins leave it; afterwards it gets its pins and
wire back. A net is held if it is routed, on no port, no cell on it is new, resized or moved, and no M1 or M2
shape of it lies over a new, resized or moved cell's pin: held over such pins, 11 clock nets kept shorts on M2
that the router could not mend (test on run 19b's sessions). The router crashed on special nets' pins (pin
access) and on ports taken off their nets (runs/qdb-run20.rst), hence the cells' pins leave. Left on a held
net, a port stopped the router with DRT-0222 (not visited by any guide): ``core_clk`` and ``clk_axi_out``
with the clock held, about 2,900 ports with every net held (run 23). A held net's ports therefore move to
nets of their own (``eco_port_PORT``, no wire) while the router runs, and come back with the pins. Up to run
23 nets on ports were routed again in every routing; in each clean round they left new corner-spacing misses
on M4 against held nets (run 23: 4, 2 and 2), which no patch mends (M4's end-of-line keep-out reaches 0.048 um
past a line end on the next track). One clean round on run 23's result with them held this way: 193 nets
routed again, no M4 marker, 29 patches, and sign-off's routing check passed on it (``--only routing``, test).

In shift the SDC holds ``scan_en`` at 1, the AXI gate's test pin; OpenSTA then passes no edge through the gate
and leaves the AXI registers untimed, which sign-off times (``axi_awvalid`` to ``u_regs.write_word[3]`` missed
hold by 33.2 ps at SS in shift, run 17). The shift sessions free ``scan_en``.

The routed step ends with a setup session at SS (``func:slow:setup``) that sizes and buffers and removes no
buffer: in run 17 seven hold buffers in a row on a branch of ``rst_n``, from sessions that each saw the net above
the guard, cost 11.8 ps of setup at SS. The same session repairs ``scan_mode``'s own net to the clock mux, with
the mux released and the case analysis lifted (608 ps of slew at SS in run 17). It repairs setup to a margin
of 20 ps (repaired to 0.0 ps, run 19 came -16.2 ps after routing again), its electrical repair keeps 10% of
margin on slew and load, and output ports more than 80 um from their driver get BUFx4 repeaters at most
80 um apart, since repair_design leaves nets to ports as they are (``scan_out[5]`` 928.8 ps of slew at SS,
440 um from its chain's output buffer, run 19).

The func SS session lists the nets on paths with less than 60 ps of setup slack at SS; the later sessions hold
them (dont_touch for that session only), since a repair at FF or in shift sees no func setup at SS. Unheld,
the placed FF and shift sessions of run 16 put three hold buffers ahead of ``rst_n``'s input buffer, and setup
into the clock gates' enables missed by 52.8 ps at SS.

Three faults of earlier versions of the routed step:

- ``extract_parasitics`` does not annotate the timer. Run 15's routed sessions timed pin loads only:
  ``u_tile7/core_clk`` at 84.1 ps at FF where sign-off's extraction gives 239.1 ps, and +16.0 ps of hold slack
  on ``cmpl_valid[29]`` into tile 7 where sign-off reads -48.7 ps. The parasitics now go through a SPEF file,
  as in the stock final report.
- With no iteration limit, run 15's FF session reached +5.5 ps and then added buffers for 15 minutes without
  gain at ``u_walker.oldest[2]``'s SI pin, short of its margin.
- Legalisation in the repair's own session, with the old cells locked or not, left filler placement in an
  endless search of odb's instance names (``dbInst::create``), in that session and in a fresh one (tests of run
  16 on the route stage's database of run 15). Repair, legalisation and fillers in sessions of their own took
  1 s for the fillers.

Given the other nets' old wires as ordinary wires, the detailed router left 685 nets open and crashed in a
test on place9, and with the clock's 645 nets kept so it stopped with DRT-0206 (test on run 19b). Routing the
clock again moved its arrivals: the same tree gave port skew 54.9 ps in run 19 and 74.7 ps in run 19b, and the
hold and setup repaired in the sessions against the route stage's clock wires missed after it
(runs/qdb-run19.rst). With the clock held (run 20) port skew was met and setup +20.2 ps, and the fix round
closed the last hold and slew misses (run 20b). Held wires keep their resistance, not their coupling: with
every clock net held, tile pins still moved by -9.4 to +14.4 ps with the new neighbours (runs/qdb-run20.rst).

The port delays count from the register nearest the mean arrival, which moves with the parasitics; run 17's
record compares the routed sessions' slack with sign-off's.
