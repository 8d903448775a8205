qdb_tile final14: the tile at the strip's outline, 78.03 x 91.26 um
====================================================================

``make qdb_tile-views`` on the existing build, six threads a session, at commit ``ee6ca93`` (the tile's
RTL and flow as in final13, ``TILE_WIDTH`` 78.03 um in place of 68.04 um). Synthesis was not run again;
every stage from the floorplan was.

Cause and change
----------------

The block's strip of about 5:1 needs tiles of about 78 um wide and 91 um tall (Design review, row R3-3). The
outline script keeps 58% of the core at the start: 3,909.0 um2 of cells with scan twins in 75.87 um rows
gives 330 rows (89.1 um) and a die of 78.03 x 91.26 um (log ``2_1_floorplan.log``, FLW-0900). The pins stay
on the north edge, now 0.161 um apart in place of 0.140 um.

Sign-off
--------

Whole run, ``signoff run signoff/qdb_tile.toml -j 4 --record``: SIGNOFF PASS, 27 passed (the goals check
with ``die_area_um2`` among them); not applicable: frozen, macros, antenna, rebuilt, levels, faults,
record.

==============================  =====================  =====================
Figure (sign-off report)        final14                final13
==============================  =====================  =====================
die                             78.03 x 91.26 um       68.04 x 104.22 um
die area (goal at most 7,200)   7,121.0 um2            7,091.1 um2
core area                       6,760.0 um2            6,723.7 um2
setup slack, func SS            +17.1 ps               +0.8 ps
hold slack, func FF             +8.4 ps                +8.4 ps
cell area                       4,062.7 um2            4,087.1 um2
utilisation, final              60.6%                  60.6%
placed cells                    23,638                 23,821
wire length                     139,025 um             142,623 um
router violations               0                      0
power, peak workload            1.836 mW               1.990 mW
static IR drop                  0.34% (2.39 mV)        0.41% (2.86 mV)
clock slew                      49.5 ps                55.2 ps
port skew                       26.5 ps                not recorded
clock arrival, SS / TT / FF     182.3 / 139.2 / 115.8  not recorded
                                ps
SLVT share                      3.4% (798 of 23,638)   3.4% (README)
==============================  =====================  =====================

Global routing: 0 overflow, 26.92% of the capacity used (``5_1_grt.log``). Detailed routing: 0
violations. Views: LEF 78.03 x 91.26 um, Liberty slow, typical and fast, one openroad session each
(``build/qdb_tile/views``). Picture: ``runs/img/qdb_tile-final.png``. SLVT share: ``make qdb_tile-vt
STAGE=final``.

Floorplan and clock figures
---------------------------

Lines of the flow's logs of final14 that the Tile floorplan document quotes:

.. code-block:: text

   2_1_floorplan.log  [INFO IFP-0001] Added 330 rows of 1405 site asap7sc7p5t.
   2_1_floorplan.log  [INFO FLW-0902] 473 pins on the north edge, 0.161 um apart
   3_3_place_gp.log   [INFO FLW-0920] 639 port registers fenced in the top 19 rows (5.13 um)
   3_3_place_gp.log   [INFO FLW-0930] clock leaves: 229 gates, 220 clones, 37 leaf buffers
   3_3_place_gp.log   [INFO FLW-0913] 6775 scan flip-flops in 8 chains of 846 to 847, 483 links between clock nets buffered
   4_1_cts.log        [INFO FLW-0931] clock trunk: root, levels of 16 buffers over 486 leaves
   5_1_grt.log        M5  181561  22006  12.12%
   5_1_grt.log        M6  114325   1234   1.08%

Sign-off's clocks check, port skew at the port registers (limit 58.8 ps): 26.5 ps at SS, 21.3 ps at TT,
18.6 ps at FF, against mean arrivals of 182.3, 139.2 and 115.8 ps. The views' clock-to-output arc of
``d_data[0]`` at the least load (1.44 fF): 272.1 ps slow, 203.0 ps typical, 165.4 ps fast.

Not checked
-----------

- The release run (``--release``) was not run on final14.
- final13's die area is computed from its outline (68.04 x 104.22 um); its sign-off had no die-area goal.
