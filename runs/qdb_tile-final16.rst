qdb_tile final16: the tile from an empty build with the routed hold stage
=========================================================================

``make qdb_tile-views`` on an empty build folder in a scratch checkout of commit ``726dcbc`` with the tile's
hold stage added (the tile's ``frame.mk`` and ``reroute.tcl`` as committed in ``5eb0060``), six threads a
session. Not the project's build folder; its views were not used by a top run.

Hold stage
----------

``hold_routed.log``: worst hold slack at FF +7.0 ps before the session, +10.1 ps after (14 nets changed);
``hold_routed_route.log``: the tile routed again in full, 0 violations.

Sign-off
--------

Whole run, ``signoff run signoff/qdb_tile.toml -j 6``: SIGNOFF PASS, 27 passed (the record check within 2%
of ``runs/signoff.csv`` and the ``die_area_um2`` goal among them); not applicable: lock (scratch checkout),
frozen, macros, antenna, rebuilt, levels, faults.

==============================  =====================  =====================
Figure (sign-off report)        final16                final15 (six threads)
==============================  =====================  =====================
verdict                         SIGNOFF PASS           SIGNOFF FAIL: slack
setup slack, func SS            +15.6 ps               +36.5 ps
hold slack, FF                  +7.7 ps                -0.8 ps
cell area                       4,066.0 um2            4,053.6 um2
wire length                     139,190 um             138,850 um
power, peak workload            1.845 mW               1.840 mW
die area (goal at most 7,200)   7,121 um2              7,121 um2
==============================  =====================  =====================
