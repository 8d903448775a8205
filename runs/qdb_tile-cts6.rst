qdb_tile place6 and cts6: QDEPTH 15, clock gates as the leaves of the tree
==========================================================================

First runs at QDEPTH 15. Commands: ``make qdb_tile-place``, ``make qdb_tile-cts``, and the excerpts of
``flow/common/report.tcl`` on each database.

place6
------

::

   [INFO FLW-0900] tile outline 68.04 x 104.22 um, cell area 3899.6 um2 with scan flops, 378 rows
   [INFO FLW-0912] 6775 flip-flops swapped to scan flip-flops
   [INFO FLW-0920] 639 port registers fenced in the top 22 rows (5.94 um)
   [INFO FLW-0913] 6775 scan flip-flops in 8 chains of 846 to 847

Worst setup slack +92.3 ps at SS, worst hold +12.9 ps at FF, no global-route overflow (M2 42.4%, M3 46.8%),
22,442 cells, 3,890.1 um2, 57.9%, SLVT 2.7%.

Clock tree: cause
-----------------

The tree builder (column "builder" below), with the settings of cts5, on the place6 database (scratch session, placement
parasitics, before repair): 229.8 to 301.4 ps of insertion at SS, 71.7 ps of skew; 132.3 to 174.4 ps at FF.
The latest flip-flop of cts5 was six cells below the pin::

   core_clk (in)                                   19.1
   clkbuf_0_core_clk (BUFx8)                       44.7
   clkbuf_2_2_0_core_clk (BUFx12)                  49.0
   clkbuf_leaf_9_core_clk (BUFx8)                  44.4   4 loads
   ...u_queue.g_entry[6].u_gate.u_icg (ICGx1)      23.0   1 load
   clkbuf_0_...entry_clk (BUFx8)                   39.3
   clkbuf_3_3_0_...entry_clk (BUFx12)              39.8
   ...g_entry[6].value[31] (SDFHx1) /CLK          261.3

The builder makes a tree of at least two buffer levels on every clock net, the 229 gated nets included,
because an ICGx1 cannot drive its flip-flops: at SS it takes 73 ps and gives 136 ps of transition into
11.5 fF, the load of 16 flip-flops. Above the gates it builds a separate tree for the gates and one for the
397 ungated flip-flops, and balances the two with delay buffers. Each cell costs 35 to 50 ps at SS, wire
included, so the depth, not the wire estimate, sets the insertion.

Clock tree: fix
---------------

``flow/qdb_tile/clock_tree.tcl`` (``PRE_CTS_TCL``) builds the tree before the builder runs:

- every clock gate becomes an ICGx5 and drives its flip-flops directly; a gate with more than 20 flip-flops is
  cloned on the same enable and test enable, one copy for each group of at most 20, groups cut at the median
  across the longer side;
- the ungated flip-flops get BUFx4 leaf buffers, groups of at most 20;
- 16 BUFx24 region buffers, each over about 29 leaves;
- one BUFx24 root at the middle of the region buffers.

Every flip-flop is then three cells below the pin. The builder is given ``-clk_nets core_clk``, which now
drives only the root, and adds nothing::

   [INFO FLW-0930] clock tree: root, trunk levels of 16 buffers, 468 leaves (229 gates, 207 clones, 32 leaf buffers)
   [WARNING CTS-0083] No clock nets have been found.

Trunk variants, same database, insertion at SS (placement parasitics, before repair):

==========================================================  ==============
Trunk                                                       Insertion (ps)
==========================================================  ==============
root under the pin, 16 x BUFx24                             136.2 - 239.4
root at the middle, 16 x BUFx24 (taken)                     159.2 - 227.6
root at the middle, 32 x BUFx16f                            158.5 - 230.1
root at the middle, 4 x BUFx24 over 32 x BUFx16f            159.5 - 225.9
root at the middle, 8 x BUFx16f over 32 x BUFx16f           156.5 - 220.4
leaves of 14 flip-flops, 64 x BUFx24                        185.6 - 284.5
==========================================================  ==============

With the root under the pin, the trunk's 87 fF were driven through 50 um of wire from the north edge and the
region buffers' inputs arrived 15 to 55 ps after the root's output. A second trunk level gains its own delay
back in wire and load, so it was not taken. ``repair_design`` now runs in ``post_cts.tcl`` before timing
repair, because the clones load the enable and ``scan_en`` nets (one slew violation mended).

The synthesis stamp hashed the stage settings that ``config.mk`` includes, so the edit of ``cts.mk`` reran
synthesis (same netlist, ``1_synth`` sha1 3d97e78e); ``flow/common/stamp.sh`` now leaves them out of it.

Results
-------

=================================  ================  ================
Figure                             builder           cts6
=================================  ================  ================
Insertion at SS (ps)               229.8 - 301.4     158.0 - 226.5
Skew at SS (ps)                    71.7              68.5
Insertion at FF (ps)               132.3 - 174.4     98.4 - 145.1
Skew at FF (ps)                    42.0              46.7
Worst setup slack, SS (ps)         --                +23.6
Worst hold slack, FF (ps)          --                +9.8
Hold endpoints before repair       --                842
Hold buffers                       --                924
Cells (no taps)                    --                23,624
Cell area (um2)                    --                4,048.5
Utilisation                        --                60.2%
=================================  ================  ================

At SS the flip-flops' late arrivals lie between 180 and 230 ps (6,200 of 6,775 between 200 and 230 ps). The
earliest registers are the credit limits (``u_cfg.g_limit[2].limit[4]``, 158.0 ps), whose gates drive five
flip-flops. The worst setup path is still ``tc_ready`` to a completion FIFO gate enable, now with the gate
clocked at 126.2 ps against a mean of 207.9 ps (+23.6 ps; +3.3 ps in cts5).

Hold: 526 of the 924 hold buffers feed a scan input. The chains are stitched at placement by the RTL's gate
nets, and the clones split each such net into leaves of different arrival, so a chain stepped between
leaves (cts5 needed 338).

route6 and final6
-----------------

The router ended clean (``[INFO DRT-0199] Number of violations = 0.``, 150,109 um of wire), but the final
report could not read the extracted parasitics of the new clock nets::

   [WARNING STA-1652] .../6_final.spef line 99966, pin clock_leaf_13:50 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

Each new buffer and its output net had the same name (``clock_leaf_13``), so a SPEF node ``net:index`` read
as a pin of the instance. The views written from this database lack those wires.

Fixes, in run 7:

- nets are named ``clknet_*`` and buffers ``clkbuf_*``, as the tree builder names them;
- the leaves (gate clones and leaf buffers) are made after global placement, ahead of the scan stitching,
  by ``flow/qdb_tile/clock_leaves.tcl``, so the chains follow the leaf nets; ``flow/qdb_tile/clock_tree.tcl``
  builds only the trunk before the tree builder.
