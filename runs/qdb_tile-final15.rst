qdb_tile final15: the tile rebuilt on an empty build
====================================================

``make qdb-place`` on an empty build folder (the tile's stages and views come first), flow and RTL as in
final14 with comments changed only (commit ``84f8f7c``). Two builds:

- at eight threads a session (commit ``0bd416b``), set aside after its sign-off run;
- at six threads a session, final14's count (commit ``7884957``, which fixes each level's thread count in
  ``flow/flow.mk``); top run 26 is built on its views.

Sign-off
--------

Whole runs, ``signoff run signoff/qdb_tile.toml --record`` (the record file was not kept, since neither run
passed):

==============================  =====================  =====================  =====================
Figure (sign-off report)        final15, six threads   final15, eight         final14
==============================  =====================  =====================  =====================
verdict                         SIGNOFF FAIL: slack    SIGNOFF FAIL: slack,   SIGNOFF PASS
                                                       electrical
setup slack, func SS            +36.5 ps               +24.3 ps               +17.1 ps
hold slack, FF (func, shift)    -0.8 ps, 14 endpoints  -0.9 ps, 2 endpoints   +8.4 ps
                                miss by 4.7 ps in all  miss by 1.8 ps in all
worst hold path                 ``cfg_addr[0]`` to     ``scan_in[0]`` to an   
                                ``u_cfg.address[0]``   SI pin of
                                                       ``g_lane[0]``
input slew (at most 320 ps)     met                    320.5 ps at 4 pins     met
cell area                       4,053.6 um2            4,054.3 um2            4,062.7 um2
placed cells                    23,510                 23,535                 23,638
wire length                     138,850 um             138,840 um             139,025 um
power, peak workload            1.840 mW               1.846 mW               1.836 mW
==============================  =====================  =====================  =====================

Every other check passed in both runs (26 passed in the six-thread run: lvs, drc, rtl, equiv, clocks, ir,
routing, gatesim, mutants and the ``die_area_um2`` goal among them).

Runs do not repeat
------------------

The three builds share synthesis and global placement (the same netlist, the same last line of
``3_3_place_gp.log``: iteration 424, HPWL 6.499564e+04 um); their logs part in detailed placement
(``3_5_place_dp.log``: legalised HPWL 114,211.9 um against 114,211.6 um in final14, both at six threads), and
from there the tree's hold repair found 289 endpoints against final14's 356. The thread count alone does not
make a run repeat.

Cause and next step
-------------------

The tile's last hold repair is the global-route stage's, aiming at +10 ps on the router's estimate
(``HOLD_SLACK_MARGIN``); on the routed and extracted tile, sign-off reads -0.9, -0.8 and +8.4 ps at FF in the
three builds, the misses on short paths from input ports. Next: a hold session at FF on the extracted routed tile, with the
changed nets routed again (the top's routed step does this), so that the result no longer rests on the draw
of one run. The tile's views change with it, so the top is built again after it.

Hold session trial
------------------

On a copy of final15 (six threads), by hand with the flow's command lines: ``flow/qdb_tile/eco_hold.tcl`` at
FF on the extracted routed tile, 10 ps margin: -0.8 ps before, +10.0 ps after, 182 nets changed
(``eco_hold.log``). Routed again with every other net held (``flow/qdb/eco_route.tcl``): 7 violations left
after 13 passes, stopped. Routed again in full (``reroute.tcl``, global and detailed routing of every net):
0 violations; the same session at 0 ps margin then read +1.3 ps at FF. Final stage, then a whole sign-off
run (``signoff run signoff/qdb_tile.toml -j 4`` in a scratch checkout): SIGNOFF PASS, 27 passed.
