qdb_tile final11 and final12: sign-off after the assertion change
=================================================================

Runs from synthesis to GDS after the tile's assertions were made to wait for the first reset
(``852a793``), then from placement with the clock leaves cut by span (``11cd4ed``). Commands:
``make qdb_tile-views`` and ``signoff run signoff/qdb_tile.toml --record -j 5``.

final11 (852a793)
-----------------

The assertion-only RTL change gave another netlist: 22,895 cells against 22,809 (ABC's mapping follows the
text it is given). Sign-off failed ``clocks`` alone::

   fail slew/func/TT: 61.345 ps (at most 60), g_lane[3].u_lane.u_queue.g_entry[13].value[19]$_DFF_P_/CLK; 5 of 6775 pins over

Lane 3's queue entry gates each drive 17 flip-flops spread over 40 to 43 um (x plus y extent); 58 of the 436
leaves spanned more than 30 um. Fix (``flow/qdb_tile/clock_leaves.tcl``, ``TILE_CLOCK_LEAF_SPAN = 32``): a
leaf group is also cut when its flip-flops span more than 32 um. The leaves are then 229 gates, 254 clones
and 38 leaf buffers.

final12 (11cd4ed)
-----------------

``SIGNOFF PASS qdb_tile: 26 passed`` (``build/signoff/qdb_tile``, figures in ``runs/signoff.csv``).

=============================  =====================  =====================
Figure                         final10                final12
=============================  =====================  =====================
Setup slack, SS                +18.8 ps               +8.5 ps
Hold slack, FF                 +3.2 ps                +3.0 ps
Clock slew, TT                 (pass)                 49.7 ps (limit 60)
Port registers from the mean   23.0 ps                29.1 ps (SS)
IR drop                        0.40%                  0.40% (VDD), 0.36% (VSS)
Power, peak workload           1.80 mW                2.00 mW
Cell area                      4,049.8 um2            4,087.2 um2
Wire                           144,312 um             142,552 um
DRC, LVS, routing              pass                   pass (0 router violations)
Coverage, mutants              100%, 29/30 and 18/20  100%, 29/30 and 18/20
=============================  =====================  =====================

The worst setup path is ``rst_n`` to ``u_input.u_stage_gate.u_icg/ENA`` (+8.5 ps); the worst hold path a scan
link in lane 2's held-cost FIFO at FF (+3.0 ps).
