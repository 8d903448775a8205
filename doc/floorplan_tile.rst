Tile floorplan
==============

The hardened tile ``qdb_tile`` is placed eight times in a row along the south edge of the block, with every
signal pin on its north edge facing the top band. This document gives the tile's outline, pin order, port
registers, power grid, clocking, scan chains and port budgets, with the figures they are derived from. The
flow that builds it is ``flow/qdb_tile/`` on the frame ``flow/flow.mk``; the run records are in ``runs/``.

Outline
-------

The block is a strip of about 610 um, holding eight tiles, seven channels of 8 um and a margin of 5 um at
each end. That leaves (610 - 56 - 10) / 8 = 68.0 um a tile, so the tile is 68.04 um wide (1,260 sites of
0.054 um). Its height follows from the synthesised cell area at the starting utilisation of 58%, with each
flip-flop counted at the area of its scan twin (SDFH), since the swap to scan flip-flops follows at the
floorplan. The core is rounded up to whole rows of 0.27 um and has a margin of 1.08 um (4 rows) on each side.

==============================  ==============================
Figure                          Value at QDEPTH 15
==============================  ==============================
Synthesised cells               22,809 (6,775 flip-flops)
Cell area with scan twins       3,899.6 um2
Core                            65.88 x 102.06 um, 378 rows
Die                             68.04 x 104.22 um
Utilisation, placed (place6)    57.9% (3,890.1 um2)
Utilisation, routed (final10)   60.2% (4,049.8 um2)
==============================  ==============================

The script ``flow/qdb_tile/outline.tcl`` computes the outline at each run, so it follows QDEPTH and the RTL.

Pin order
---------

All 473 signal pins are on the north edge, west to east in the order below. Cores 0 to 3 run west to east
as they do at the top's north edge, and each core's dispatch and completion pins stay together, bits in
ascending order, so that the dispatch buses run straight north through the band. The shared pins sit between
cores 1 and 2, under the top's spine: configuration and the spine input first, the clock near the middle of
the edge, then reset and scan, then reports and completion records.

=====  ============  ==========================================================================
Group  x (um)        Pins, west to east
=====  ============  ==========================================================================
k = 0  1.0 to 12.5   ``d_valid[0]``, ``d_data[0]`` to ``d_data[63]``, ``d_credit[0]``,
                     ``c_valid[0]``, ``c_data[0]`` to ``c_data[15]``
k = 1  12.6 to 24.1  as core 0, for local core 1
spine  24.2 to 43.8  ``tile_id[0:2]``, ``cfg_we``, ``cfg_addr[0:5]``, ``cfg_wdata[0:7]``,
                     ``tq_valid``, ``tq_data[0:63]``, ``core_clk`` (x = 35.8), ``rst_n``,
                     ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``, ``tq_credit``,
                     ``t_backlog[0:15]``, ``t_idle``, ``tc_valid``, ``tc_ready``,
                     ``tc_region[0:15]``, ``tc_count[0:2]``
k = 2  44.0 to 55.4  as core 0, for local core 2
k = 3  55.6 to 67.0  as core 0, for local core 3
=====  ============  ==========================================================================

The pins are 0.140 um apart, alternately on M5 (0.024 x 0.192 um) and M3 (0.018 x 0.192 um), each on a
track of its layer. A pin that would fall within 0.1 um of an M5 power strap goes to M3 instead. The script
``flow/qdb_tile/pins.tcl`` finds the ports by query and stops if its order does not name every port once.

Port registers
--------------

Every flip-flop that drives an output through buffers or inverters, and every one whose D input a port reaches
through those or through its reset gate, is a port register: 639 at QDEPTH 15 (dispatch, report, record and
credit registers, completion and configuration input registers, and the four entries of the input FIFO).
``rst_n`` reaches more than eight registers and has none. Without a fence the placer put the dispatch
registers 11.9 um below the edge on average (36.0 um at most), and ``t_idle`` 69 um. The port registers are
therefore fenced in an exclusive region along the north edge of the core, sized for their area at 60%
density: 22 rows (5.94 um). After placement every port register lies within 6.9 um of the north edge.

Power grid
----------

==========  ========  ==========  ==========  ===========  ===============================
Layer       Width     Spacing     Pitch       Offset       Use
==========  ========  ==========  ==========  ===========  ===============================
M1, M2      0.018 um  --          0.54 um     row edges    rails, VDD and VSS alternate
M5          0.12 um   0.072 um    5.4 um      0.30 um      straps, VDD then VSS
M6          0.288 um  0.096 um    5.4 um      0.513 um     straps and the supply pins
==========  ========  ==========  ==========  ===========  ===============================

The M6 straps are the tile's ``VDD`` and ``VSS`` pins; the top reaches them through M7, and its ``VDD_SE``
straps join the tiles' ``VDD``. Every cell and tap is joined to the grid by ``global_connect``. The grid uses
5.8% of the M5 tracks and 12.4% of the M6 tracks. Global routing after placement needs 7.9% of M5 and under
0.1% of M6, so the straps take no capacity that signals need.

The tile's share of the static drop is 0.6% of the supply at the peak workload. At the plan's estimate of
15 mW over the core (3.6 uA/um2 at 0.7 V), the drop from the M6 straps to a cell is about 1.3 mV (0.19%):
0.20 mV along the M1 and M2 rails between M5 straps, 0.21 mV in the M2 to M5 via stack (3, 2 and 2 cuts),
0.27 mV along an M5 strap between M6 straps, and 0.62 mV in the two-cut V5 array at each crossing. The figure
is an estimate by hand; sign-off measures the drop from the routed layout.

Clocking
--------

``core_clk`` enters at x = 35.8 um on the north edge, 1.8 um east of the middle. Every flip-flop is three
cells below the pin: a BUFx24 root, one of 16 BUFx24 region buffers, and a clock gate or a leaf buffer.

The clock gates are the leaves. Once global placement has placed the flip-flops,
``flow/qdb_tile/clock_leaves.tcl`` makes each of the RTL's 229 gates (test enable ``scan_en``) an ICGx5,
which drives its flip-flops directly. A gate with more than 20 flip-flops (the queue entries, dispatch
registers, input FIFO and cost stage, 64 to 70 each), or whose flip-flops span more than 32 um (x plus y
extent), is cloned on the same enable and test enable, one copy for each group, cut at the median across the
longer side. The 397 ungated flip-flops are driven by BUFx4 leaf buffers in groups of the same kind. Without
the span limit, lane 3's queue entries spread 17 flip-flops over 40 to 43 um, and five of them saw 61.3 ps
of clock slew at TT against 60 ps (sign-off at ``852a793``); with it, run final12 has 254 clones and 38 leaf
buffers. Before the tree builder runs,
``flow/qdb_tile/clock_tree.tcl`` cuts the leaves the same way into 16 groups of about 29, each under a
region buffer at its middle, and puts the root at the middle of the region buffers, so that the wire from the
pin carries only the root's input and the trunk's load is not driven through 50 um of wire from the north
edge. The tree builder then finds no net left to build.

Clock wires are estimated at M5's resistance (19 ohm/um against the platform's 51), since the tree is routed
on M4 to M6; every stage and report reads the same estimate. After the tree the SDC is read again, so that
port delays count from the register nearest the mean clock arrival, and setup and hold are repaired at SS
and FF with a hold margin of 10 ps. Repair and the scan link buffers leave 3.2 ps of hold at FF after routing
(sign-off, run final10), less than the 4 to 6 ps by which flat timing across the levels reads hold
inside a tile worse.

==============================  ==============  ==============
Clock figure (run final10)      SS              FF
==============================  ==============  ==============
Insertion at the flip-flops     148.8-229.9 ps  92.6-153.6 ps
Skew at the flip-flops          81.1 ps         61.0 ps
Port registers from the mean    23.0 ps         19.7 ps
==============================  ==============  ==============

These are read on the extracted parasitics of the routed tile; the port register figure is sign-off's
(limit 58.8 ps).

The tree builder's own tree on the same placement took 229.8 to 301.4 ps at SS: it puts two buffer levels
under every gate, since an ICGx1 cannot drive 16 flip-flops, and two or three above it (Run records, cts6).
The plan allows 350 ps of insertion at SS from the block's ``core_clk`` to any register in a tile.

Scan
----

Each DFFHQN is rebuilt as the SDFH of the same drive and threshold flavour at the floorplan, keeping its name
and nets, with SE on ``scan_en``. After global placement, once the clock tree's leaves are made (see Clocking),
the scan flip-flops are grouped by clock net, so each leaf's flip-flops stay together, because a chain that
steps from one leaf to another meets the clock skew between them in its hold check. Each link between two
leaves (467 at QDEPTH 15) goes through a BUFx2: hold repair had padded those links to its 10 ps margin, and
detailed routing then took up to 13 ps of it. The clusters are cut, west
to east, into eight groups of equal size, and each group is ordered south down its west half and north up its
east half. The chains are then cut from that order in equal lengths (846 or 847 at QDEPTH 15): chain k runs
from ``scan_in[k]`` through a buffer to its first flip-flop and from its last through a buffer to
``scan_out[k]``. SDFH has only QN, so every flip-flop inverts the shifted bit: a chain of odd length inverts
from ``scan_in[k]`` to ``scan_out[k]``. The build writes ``scan_chains.txt`` beside the placed database, with
each chain's length, whether it inverts, and its flip-flops in shift order.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers (``at_mean_arrival``). A tile pin sees
the top's budget at the block's pin plus the top's path between the two. Dispatch and completion ports cross
the band straight north, through a clamp for outputs: the top's path is given 100 ps (clamp 25 ps, two
buffers 40 ps, 35 um of wire 10 ps, and 25 ps of margin). The spine, report, record, configuration, reset and
scan-enable ports connect to the top's logic at the band's centre, up to 270 um from the tiles at the ends:
register clock-to-output or setup 60 ps, 270 um of buffered wire 150 ps, clamp 25 ps, and the engine picker's
update of S[t] on ``tq_credit`` about 200 ps. The top keeps 600 ps for these, and the tile has
1,176 - 35 - 600 = 541 ps.

================================================================  ======  ===========  ===========
Ports                                                             Mode    Max (ps)     Min (ps)
================================================================  ======  ===========  ===========
``d_valid``, ``d_data`` (out)                                     both    590 + 100    0
``d_credit`` (in)                                                 both    590 + 100    20
``c_valid``, ``c_data`` (in)                                      both    470 + 100    20
``tq_valid``, ``tq_data``, ``tc_ready``, ``cfg_*``, ``tile_id``,  both    600          20
``rst_n``, ``scan_en`` (in)
``tq_credit``, ``t_backlog``, ``t_idle``, ``tc_*`` (out)          both    600          0
``scan_in`` (in), ``scan_out`` (out)                              func    600          20, 0
``scan_in`` (in), ``scan_out`` (out)                              shift   4,000        20, 0
================================================================  ======  ===========  ===========

The minimum input delay is the top's fastest clock-to-output; outputs are held to 0 ps. Every input is driven
by a BUFx4_ASAP7_75t_L, the clock included, and every output carries 5 fF: a clamp input (0.6 fF) and about
10 um of wire (1.7 fF), rounded up. In ``shift`` the clock is ``scan_clk`` (10,000 ps) on the ``core_clk``
port and ``scan_en`` is held at 1; in ``func`` it is held at 0. The flow leaves ``scan_en`` free, so that the
shift paths are timed, and repaired for hold, at the functional clock.

Views for the top
-----------------

``make qdb_tile-views`` writes the tile's abstract from the routed database (``6_final.odb``) and its extracted
parasitics (``6_final.spef``), each view in an openroad session of its own with one corner loaded, from the
SDC without driving cells:

=========================================  ===============================================
File                                       Content
=========================================  ===============================================
build/qdb_tile/views/qdb_tile.lef          outline, pins, M6 supply pins, obstructions
build/qdb_tile/views/qdb_tile_slow.lib     SS, 0.63 V, 100 C
build/qdb_tile/views/qdb_tile_typical.lib  TT, 0.70 V, 25 C
build/qdb_tile/views/qdb_tile_fast.lib     FF, 0.77 V, 0 C
=========================================  ===============================================

The Liberty views carry the tile's clock insertion: clock to ``d_data[0]`` takes 281 ps at SS, 211 ps at TT and 173 ps
at FF at the least load (run final10).
