qdb_tile final7 to final10: routed tile, views and sign-off
===========================================================

Runs from placement to GDS with the clock leaves made after global placement (run cts6). Commands:
``make qdb_tile-final``, ``make qdb_tile-views``, ``make qdb_tile-picture STAGE=final``,
``make qdb_tile-report STAGE=final`` (extracted parasitics read for each corner), and
``signoff run signoff/qdb_tile.toml -j 6 --out build/signoff-tile``.

final7: slew after extraction
-----------------------------

Router clean (``[INFO DRT-0199] Number of violations = 0.``), setup +10.2 ps at SS, hold +1.0 ps at FF.
Sign-off failed ``structure`` and ``electrical``::

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[6], cfg_wdata[7]
   fail slew/func/FF: 107 pins over; worst _35036_/A 0.3971 ns (at most 0.32), place1746/A 0.3971 ns (at most 0.32)
   fail slew/func/SS: 110 pins over; worst g_lane[2].u_lane.u_queue.g_entry[9].u_gate.u_icg_clone3/SE 0.3869 ns (at most 0.32)

The slew misses sit on two nets of the reset and ``scan_en`` trees (``place1747``, BUFx10 into 100 loads;
``place1926``, BUFx10 into 129), which repair had brought exactly to 0.32 ns on estimated parasitics.
Fixes: ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 20`` (``flow/qdb_tile/place.mk``), which every repair of the
flow reads; ``cfg_wdata[7:6]`` listed under ``[[allow]]`` in ``signoff/qdb_tile.toml``, since the tile's
costs and limits use the low 6 bits of the byte-wide bus.

final8: hold after detailed routing
-----------------------------------

``electrical`` and ``structure`` passed. ``slack`` failed by one scan link::

   fail hold/func/FF: -0.003224 ns (at least 0), g_lane[1].u_lane.u_queue.g_entry[4].value[58]$_DFF_P_/QN
        to g_lane[1].u_lane.u_queue.g_entry[6].value[64]$_DFF_P_/SI; 1 of 13986 endpoints miss

The link joins two leaves under different region buffers: ``clkbuf_trunk_0_1`` (49.8 fF, the launch gate at
109.4 ps) and ``clkbuf_trunk_0_0`` (77.4 fF, the capture gate at 141.9 ps). Repair after global routing had
left it at its 10 ps margin; detailed routing took 13.2 ps of it (final7: 9 ps on a link of the same kind).

Run 9 raised ``HOLD_SLACK_MARGIN`` to 20 ps and stopped at the tree::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4773 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Every scan link is a QN to SI path of a few ps of wire, so a wider margin pads nearly all 6,775 of them.
Fix (``flow/common/scan_stitch.tcl``): a link between two clock nets goes through a BUFx2, 467 of them; the
margin is back at 10 ps.

final10
-------

::

   [INFO FLW-0913] 6775 scan flip-flops in 8 chains of 846 to 847, 467 links between clock nets buffered
   [INFO RSZ-0046] Found 350 endpoints with hold violations.      (tree; final8: 490)
   [INFO RSZ-0032] Inserted 318 hold buffers.                     (final8: 470)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 144311 um.

Worst setup path at SS on extracted parasitics (flow report, +18.5 ps): ``scan_en`` with 600 ps of input
delay through its buffer tree to the test enable of a gate clone. Sign-off holds ``scan_en`` at 0 in
``func``, where its worst path is ``tc_ready`` to a completion FIFO gate enable (+18.8 ps)::

   clock network delay (propagated)     205.8
   input external delay                 600.0    805.8
   scan_en (in)                           4.2    810.0
   input95/Y (BUFx8)                     54.9    864.9
   place1927/Y (BUFx6f)                  95.5    960.4
   place1926/Y (BUFx10)                  69.3   1029.7
   load_slew2078/Y (BUFx16f)             63.2   1093.0
   load_slew2077/Y (BUFx24)              47.9   1140.9
   ...u_queue.g_entry[12].u_gate.u_icg_clone3/SE   48.8   1189.6
   data required time                            1208.1

Worst hold endpoints at FF (flow report)::

   u_cmpl.arrived[0]$_SDFF_PN0_/D                                       4.2
   u_cmpl.g_fifo[3].u_fifo.u_behind.g_entry[4].value[10]$_DFF_P_/SI     4.8
   g_lane[3].u_lane.u_queue.g_entry[0].value[39]$_DFF_P_/SI             5.0

Utilisation: 23,558 cells, 4,049.8 um2 of 6,723.7 um2 of core (60.2%; 60.7% with taps, sign-off), SLVT 2.6%.

Clock at the flip-flops, extracted: 148.8 to 229.9 ps at SS (81.1 ps of skew), 92.6 to 153.6 ps at FF
(61.0 ps). Sign-off: mean arrival 188.4 ps at SS, port registers within 23.0 ps of it (limit 58.8),
clock-pin slew 53.7 ps at TT (limit 60).

Views (``build/qdb_tile/views/``, from ``6_final.odb`` and ``6_final.spef``): clock to ``d_data[0]`` at
the least load 281.1 ps (SS), 211.4 ps (TT), 173.2 ps (FF).

Picture: ``runs/img/qdb_tile-final.png`` (routing shown; port registers of cores 0 to 3 and the completion
and record registers in colour along the north edge).

Sign-off
--------

================  =========  =========  =========
Check             final7     final8     final10
================  =========  =========  =========
structure         FAIL       pass       pass
electrical        FAIL       pass       pass
slack             pass       FAIL       pass
record            ERROR      ERROR      ERROR
other 23 checks   pass       pass       pass
================  =========  =========  =========

=============================  ==========  ==========  ==========
Sign-off figure                final7      final8      final10
=============================  ==========  ==========  ==========
Setup slack (ns)               0.0085      0.0126      0.0188
Hold slack (ns)                0.0010      -0.0032     0.0032
Clock latency, mean (ns)       0.187       0.193       0.188
Clock skew (ns)                0.046       0.052       0.046
Port skew (ns)                 0.025       0.025       0.023
Cell area (um2)                4,021.5     4,030.5     4,049.8
Power, workload, TT (mW)       1.799       1.799       1.798
IR drop (%)                    0.37        0.34        0.40
DRC markers (judged)           0           0           0
Router violations              0           0           0
=============================  ==========  ==========  ==========

Final10 passes every check but ``record``, which needs a run with ``--record``; that run is not made here.
Bench figures: accept rate 100%, dispatch latency 7 cycles; coverage 100% of lines and branches; mutants
93.3% of all and 85.0% of control caught. DRC: 15,338 markers in rules that stock blocks break too.

Open: hold at FF is 3.2 ps (``c_valid[0]`` to ``u_cmpl.arrived[0]``), under the 4 to 6 ps by which flat
timing across the levels reads hold inside a tile worse; the top's flat timing must show whether it holds.
