qdb_tile cts1 to cts4: scan order by clock net, clock buffers, clock wire estimate
==================================================================================

Clock tree and repair of ``qdb_tile`` at QDEPTH 12: TritonCTS, then the SDC read again with
``::clock_tree_built`` set (port delays against the register nearest the mean arrival), then
``repair_timing`` for setup and hold (hold margin 10 ps) and detailed placement. Commands:
``make qdb_tile-cts``, ``make qdb_tile-report STAGE=cts``.

cts1: hold repair ran out of buffers
------------------------------------

::

   [INFO RSZ-0046] Found 5154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4527 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints at the head of the repair were scan inputs. The worst, at FF::

   g_lane[3].u_lane.u_held_cost.u_behind.g_entry[14].value[4]$_DFF_P_/CLK   127.9
   .../QN -> g_lane[3].u_lane.u_queue.g_entry[8].value[66]$_DFF_P_/SI       156.6 arrival
   capture clock 171.2, hold 5.7, uncertainty 10.0                          -25.3 slack

The chains were stitched by position alone, so almost every link joined flip-flops behind different clock
gates, whose branches differ by up to 43 ps at FF (the held-cost entry's gate drives two levels of buffers
to 6 flip-flops, the queue entry's two levels to 70). The skew between a gate's clock pin and the ungated
registers was 116 ps at FF and 168 ps at SS.

Fix: ``flow/common/scan_stitch.tcl`` keeps the flip-flops of one clock net together (ungated ones in eight
bins along x), orders the clusters west to east in U-shaped groups, and cuts the chains from that order.

cts3: 523 hold buffers, tree of BUFx24 only
-------------------------------------------

With the new order 528 endpoints violated hold and 523 buffers mended them. The builder, given no buffer
list, took BUFx24 alone::

   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       BUFx24_ASAP7_75t_L
   cts final report_design_area
   Design area 4005 um^2 67% utilization.

The tree took 527 um2, 15% of the cell area. A session of its own (``make qdb_tile-report STAGE=cts``) read
-9.4 ps of setup at SS and -9.1 ps of hold at FF where the flow had ended at +2.3 and +9.5 ps: the clock
wire estimate of the flow's hook (M5) was not the one of later sessions (the platform's 51 ohm/um).

Fix: ``CTS_BUF_LIST`` of BUFx4, BUFx8 and BUFx12 in LVT, and the clock wire estimate on M5 in
``flow/qdb_tile/parasitics.tcl`` (``LAYER_PARASITICS_FILE``), so every stage and report reads the same.

cts4
----

::

   [INFO CTS-0050] Root buffer is BUFx8_ASAP7_75t_L.
   cts final report_design_area
   Design area 3755 um^2 63% utilization.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.   (worst -53.1 ps before repair)
   [INFO RSZ-0046] Found 445 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 349 hold buffers.

Clock at SS: insertion 192.8 to 283.1 ps at the flip-flops, 90.3 ps of skew; at FF 111.1 to 160.8 ps, 49.7 ps.
The clock gates are clocked 106 ps ahead of the mean (152.3 against 258.5 ps at SS), so every gate enable
loses that much against the port budgets and the flip-flops that feed it.

Worst setup path at SS, slack +2.0 ps: ``tc_ready`` (600 ps after the mean arrival) through its input buffer
and nine cells of the completion FIFOs' pop and push logic (388.4 ps) to the enable of
``u_cmpl.g_fifo[0].u_fifo.u_behind.g_entry[11].u_gate.u_icg``, whose clock arrives at 152.3 ps.

=================================  ===========  ===========  ========
Figure                             cts1         cts3         cts4
=================================  ===========  ===========  ========
Hold endpoints before repair       5,154        528          445
Hold buffers                       4,527 (cut)  523          349
Worst setup slack, SS (ps)         --           -9.4         +2.0
Worst hold slack, FF (ps)          --           -9.1         +10.0
Cell area (um2)                    --           4,014.3      3,751.0
Utilisation                        --           67.2%        62.8%
Cells (no taps)                    --           22,139       22,016
SLVT share                         --           2.9%         2.8%
Global-route overflow              --           0            0
=================================  ===========  ===========  ========

cts5
----

The same settings after edits to the scripts' comments, which rebuilt the tile from synthesis: 443 hold
endpoints, 338 hold buffers, worst setup +3.3 ps at SS (``tc_ready`` to the enable of
``u_cmpl.g_fifo[2].u_fifo.u_behind.g_entry[6].u_gate.u_icg``, gate clocked at 129.1 ps against the reference
at 261.3 ps), worst hold +10.0 ps at FF, 22,003 cells, 3,751.0 um2, 62.8%, SLVT 2.8%, no overflow. Insertion
183.4 to 282.7 ps at SS (99.3 ps of skew), 105.5 to 160.1 ps at FF (54.6 ps). The views for the top are
written from this database.

Open: the tile's insertion at SS (283 ps at most) leaves the top under 70 ps of the plan's 350 ps from the
block's ``core_clk`` to a tile register, and the gate enables fed by ``tc_ready`` have 2 ps of slack. Not run:
routing, extraction, and sign-off timing on extracted parasitics.
