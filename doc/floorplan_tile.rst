Tile floorplan
==============

The hardened tile ``qdb_tile`` is placed eight times in a row along the south edge of the block, with every
signal pin on its north edge facing the top band. Its width is set by the block's strip and its height by the
starting utilisation. The flow is ``flow/qdb_tile/`` on the frame ``flow/flow.mk``. Figures are from run
final14 unless another run is named.

Outline
-------

The block holds the eight tiles, seven channels and a margin at each end in one row under the band
(Top floorplan, Outline):

- block width = 2 x 5.184 + 8 w + 7 x 7.938 um;
- block height = 5.4 + h + 44.55 um.

A tile width w of 78.03 um (1,445 sites of 0.054 um) gives a block of 690.174 x 140.94 um, 4.90:1, against
the requirement of about 5:1 (run 31's floorplan).

The height h follows from the synthesised cell area at the starting utilisation of 58%, so it moves by whole
rows when QDEPTH or the RTL changes. Each flip-flop is counted at the area of its scan twin (SDFH), since the
swap to scan flip-flops is made at the floorplan. The core keeps a margin of 1.08 um (4 rows) on each side
and is rounded up to whole rows of 0.27 um. At the RTL of ``33bf668`` (run 31):

- core width = 78.03 - 2 x 1.08 = 75.87 um;
- core height = 3,900.6 / 0.58 / 75.87 = 88.64 um (328.3 rows), rounded up to 329 rows = 88.83 um;
- die height = 88.83 + 2 x 1.08 = 90.99 um.

==============================  ================================================================================
Figure                          Value at QDEPTH 15, RTL of ``33bf668``
==============================  ================================================================================
Synthesised cells               22,785 (6,775 flip-flops)
Cell area with scan twins       3,900.6 um2
Core                            75.87 x 88.83 um, 329 rows of 1,405 sites, 6,739.5 um2
Die                             78.03 x 90.99 um, 7,100.0 um2 (limit 7,200 um2)
Utilisation at the floorplan    57.88%, 22,792 cells of 3,900.9 um2 (run 31's floorplan check)
Cell area at sign-off           4,062.7 um2, 60.1% of final14's core of 6,760.0 um2 (RTL before ``33bf668``)
==============================  ================================================================================

``flow/qdb_tile/outline.tcl`` computes the outline in each run from the synthesised netlist, ``TILE_WIDTH``,
``TILE_UTILISATION`` and ``TILE_MARGIN``.

Pin order
---------

All 473 signal pins are on the north edge, west to east in the order below. Cores 0 to 3 run west to east as
they do at the block's north edge, and each core's dispatch and completion pins stay together, bits
ascending, so that the dispatch buses run straight north through the band. The shared pins sit between cores 1
and 2, under the top's spine. Configuration and the spine input come first, then the clock near the middle of
the edge, reset and scan, and last the reports and completion records.

=====  ============  ==========================================================================
Group  x (um)        Pins, west to east
=====  ============  ==========================================================================
k = 0  1.0 to 14.2   ``d_valid[0]``, ``d_data[0]`` to ``d_data[63]``, ``d_credit[0]``,
                     ``c_valid[0]``, ``c_data[0]`` to ``c_data[15]``
k = 1  14.4 to 27.6  as core 0, for local core 1
spine  27.8 to 50.3  ``tile_id[0:2]``, ``cfg_we``, ``cfg_addr[0:5]``, ``cfg_wdata[0:7]``,
                     ``tq_valid``, ``tq_data[0:63]``, ``core_clk`` (x = 41.1), ``rst_n``,
                     ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``, ``tq_credit``,
                     ``t_backlog[0:15]``, ``t_idle``, ``tc_valid``, ``tc_ready``,
                     ``tc_region[0:15]``, ``tc_count[0:2]``
k = 2  50.4 to 63.7  as core 0, for local core 2
k = 3  63.8 to 77.0  as core 0, for local core 3
=====  ============  ==========================================================================

The pins are 0.161 um apart, alternately on M5 (0.024 x 0.192 um) and M3 (0.018 x 0.192 um), each on a
track of its layer. A pin that would fall within 0.1 um of an M5 power strap goes to M3 instead.
``flow/qdb_tile/pins.tcl`` finds the ports by query and stops if its order does not name every port once.

Port registers
--------------

A port register is a flip-flop that drives an output through buffers or inverters, or whose D input a port
reaches through those or through its reset gate. There are 639 at QDEPTH 15: the dispatch, report, record and
credit registers, the completion and configuration input registers, and the four entries of the input FIFO.
``rst_n`` reaches more than eight registers and has none.

The port registers are fenced in an exclusive region along the north edge of the core, sized for their area at
60% density: 19 rows (5.13 um). Without the fence the placer pulled them towards their inner logic, ``t_idle``
69 um from its pin (run place1).

Power grid
----------

==========  ========  ==========  ==========  ===========  ===============================
Layer       Width     Spacing     Pitch       Offset       Use
==========  ========  ==========  ==========  ===========  ===============================
M1, M2      0.018 um  none        0.54 um     row edges    rails, VDD and VSS alternate
M5          0.12 um   0.072 um    5.4 um      0.30 um      straps, VDD then VSS
M6          0.288 um  0.096 um    5.4 um      0.513 um     straps and the supply pins
==========  ========  ==========  ==========  ===========  ===============================

The M6 straps are the tile's ``VDD`` and ``VSS`` pins, 17 of each. The top reaches them through M7, and its
``VDD_SE`` straps join the tiles' ``VDD``. Every cell and tap is joined to the grid by ``global_connect``. The
grid takes 5.8% of the M5 tracks and 12.4% of the M6 tracks. Global routing uses 12.1% of the remaining M5
capacity and 1.1% of M6, so the straps take no capacity that signals need.

The tile's share of the static drop is 0.6% of the supply at the peak workload. At the plan's estimate of
15 mW over the core (3.6 uA/um2 at 0.7 V), the drop from the M6 straps to a cell is about 1.3 mV (0.19%) by
hand:

======================================================  =======
Part of the path                                        Drop
======================================================  =======
M1 and M2 rails between M5 straps                       0.20 mV
M2 to M5 via stack (3, 2 and 2 cuts)                    0.21 mV
M5 strap between M6 straps                              0.27 mV
two-cut V5 array at each crossing                       0.62 mV
======================================================  =======

Sign-off measures 0.34% (2.39 mV) on the routed tile at the peak workload's power of 1.836 mW.

Clocking
--------

``core_clk`` enters at x = 41.1 um on the north edge, 2.1 um east of the middle. Every flip-flop is three
cells below the pin: a BUFx24 root, one of 16 BUFx24 region buffers, and a clock gate or a leaf buffer.

The clock gates are the leaves. Once global placement has placed the flip-flops,
``flow/qdb_tile/clock_leaves.tcl`` makes each of the RTL's 229 gates (test enable ``scan_en``) an ICGx5,
which drives its flip-flops directly. A gate with more than 20 flip-flops (the queue entries, dispatch
registers, input FIFO and cost stage, 64 to 70 each), or whose flip-flops span more than 32 um (x plus y
extent), is cloned on the same enable and test enable, one copy for each group, cut at the median across the
longer side. The span limit keeps the clock slew under 60 ps at TT. Without it, lane 3's queue entries
spread 17 flip-flops over 40 to 43 um and reached 61.3 ps (sign-off at 852a793, run record final12). The 397
ungated flip-flops are driven by BUFx4 leaf buffers in groups of the same kind. final14 has 220 clones and 37
leaf buffers, 486 leaves in all.

Before the tree builder runs, ``flow/qdb_tile/clock_tree.tcl`` cuts the leaves the same way into 16 groups of
about 30, each under a region buffer at its middle, and puts the root at the middle of the region buffers.
The wire from the pin then carries only the root's input, and the trunk's load is not driven through 50 um of
wire from the north edge. The tree builder finds no net left to build.

Clock wires are estimated at M5's resistance (19 ohm/um against the platform's 51), since the tree is routed
on M4 to M6; every stage and report reads the same estimate. After the tree the SDC is read again, so that
port delays count from the register nearest the mean clock arrival, and setup and hold are repaired at SS
and FF with a hold margin of 10 ps. Sign-off gives +8.4 ps of hold at FF on the routed tile.

==================================  ========  ========  ========
Clock figure (sign-off, final14)    SS        TT        FF
==================================  ========  ========  ========
Mean arrival at the flip-flops      182.3 ps  139.2 ps  115.8 ps
Port registers from the mean        26.5 ps   21.3 ps   18.6 ps
Clock slew, worst pin                         49.5 ps
==================================  ========  ========  ========

The port register figure is sign-off's port skew (limit 58.8 ps), the slew limit is 60 ps. Both are read on
the extracted parasitics of the routed tile.

Scan
----

Each DFFHQN is rebuilt as the SDFH of the same drive and threshold flavour at the floorplan, keeping its name
and nets, with SE on ``scan_en``. After global placement, once the clock leaves are made, the scan
flip-flops are grouped by clock net, so that each leaf's flip-flops stay together. A chain that steps from one
leaf to another meets the clock skew between them in its hold check, so each such link goes through a BUFx2
(483 links). The clusters are cut, west to east, into eight groups of equal size, and each group is ordered
south down its west half and north up its east half. The chains are then cut from that order in equal
lengths, 846 or 847 flip-flops at QDEPTH 15. Chain k runs from ``scan_in[k]`` through a buffer to its first
flip-flop and from its last through a buffer to ``scan_out[k]``.

SDFH has only QN, so every flip-flop inverts the shifted bit, and a chain of odd length inverts from
``scan_in[k]`` to ``scan_out[k]``. The build writes ``scan_chains.txt`` beside the placed database, with each
chain's length, whether it inverts, and its flip-flops in shift order.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers (``at_mean_arrival``). A tile pin sees
the top's budget at the block's pin plus the top's path between the two.

Dispatch and completion ports cross the band straight north, through a clamp for outputs. The top's path is
given 100 ps: clamp 25 ps, two buffers 40 ps, 35 um of wire 10 ps, and 25 ps of margin.

The spine, report, record, configuration, reset and scan-enable ports connect to the top's logic at the
band's centre, up to 312 um from the spine pins of tiles 0 and 7. The top's path is register clock-to-output
or setup 60 ps, 312 um of buffered wire about 175 ps, clamp 25 ps, and the engine picker's update of S[t] on
``tq_credit`` about 200 ps, 460 ps in all. The top keeps 600 ps for these, and the tile has
1,176 - 35 - 600 = 541 ps.

The tile's scan ports meet the scan gates at the block's west edge (Top floorplan, West end). In func those
nets are constant or end at a gate held by case analysis, and the tile's own budget of 600 ps applies to the
tile alone.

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

The minimum input delay is the top's fastest clock-to-output, and outputs are held to 0 ps. Every input is
driven by a BUFx4_ASAP7_75t_L, the clock included, and every output carries 5 fF: a clamp input (0.6 fF) and
about 10 um of wire (1.7 fF), rounded up. In ``shift`` the clock is ``scan_clk`` (10,000 ps) on the
``core_clk`` port and ``scan_en`` is held at 1, in ``func`` at 0. The flow leaves ``scan_en`` free, so that
the shift paths are timed, and repaired for hold, at the functional clock.

Views for the top
-----------------

``make qdb_tile-views`` writes the tile's abstract from the routed database (``6_final.odb``) and its extracted
parasitics (``6_final.spef``), each view in an openroad session of its own with one corner loaded, from the
SDC without driving cells.

=========================================  ===============================================
File                                       Content
=========================================  ===============================================
build/qdb_tile/views/qdb_tile.lef          outline, pins, M6 supply pins, obstructions
build/qdb_tile/views/qdb_tile_slow.lib     SS, 0.63 V, 100 C
build/qdb_tile/views/qdb_tile_typical.lib  TT, 0.70 V, 25 C
build/qdb_tile/views/qdb_tile_fast.lib     FF, 0.77 V, 0 C
=========================================  ===============================================

The Liberty views carry the tile's clock insertion. Clock to ``d_data[0]`` at the least load takes 272.1 ps
at SS, 203.0 ps at TT and 165.4 ps at FF.
