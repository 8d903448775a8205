qdb_tile final17: the tile of run 27, from an empty build
==========================================================

``make qdb_tile-final qdb-final`` on an empty build folder (``/var/cache/qdb-build27``) at commit ``6a716db``,
six threads a session; started in one session, resumed in the next from the last finished stage (stage stamps
hash content). The views are the ones run 27's top reads.

Hold stage
----------

``hold_routed.log``: worst hold slack at FF -7.5 ps before the session, +10.0 ps after (354 nets changed);
``hold_routed_route.log``: the tile routed again in full, 0 violations.

Sign-off
--------

Whole run, ``signoff run signoff/qdb_tile.toml --record -j 4``: SIGNOFF PASS, 27 passed (the ``die_area_um2``
goal among them); not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (figures written
to ``runs/signoff.csv``). Output: ``runs/qdb_tile-final17-signoff.txt``.

==============================  =====================  =====================
Figure (sign-off report)        final17                final16
==============================  =====================  =====================
verdict                         SIGNOFF PASS           SIGNOFF PASS
setup slack, func SS            +6.1 ps                +15.6 ps
hold slack, func FF             +8.8 ps                +7.7 ps
hold slack, func SS / TT        +22.9 ps / +16.5 ps    not taken
clock slew                      39.9 ps                not taken
port skew, SS                   27.7 ps                not taken
placed cells                    23,703                 not taken
cell area                       4,066.6 um2            4,066.0 um2
utilisation                     60.7%                  not taken
wire length                     139,142 um             139,190 um
power, peak workload            1.841 mW               1.845 mW
static IR drop                  0.36% (2.51 mV)        not taken
die area (goal at most 7,200)   7,121 um2              7,121 um2
==============================  =====================  =====================
