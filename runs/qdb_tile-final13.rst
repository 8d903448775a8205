qdb_tile final13: the tile rebuilt from committed files on an empty build
=========================================================================

``make qdb-final`` on an empty build folder (commit ``e999efd``; the tile's flow files unchanged since
final12, ``11cd4ed``, except the stage rule of ``80886cf``), six threads a session. The machine was new:
the build folder of final12 was gone.

Sign-off
--------

Whole run, ``signoff run signoff/qdb_tile.toml -j 4 --record``: SIGNOFF PASS, 26 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, goals, faults, record.

Release run, ``signoff run signoff/qdb_tile.toml --release -j 4``, after it: SIGNOFF PASS, 27 passed (the
record check compared its 16 figures with runs/signoff.csv: all equal); not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults.

==============================  =====================  =====================
Figure (sign-off report)        final13                final12
==============================  =====================  =====================
setup slack, func SS            +0.8 ps                +8.5 ps
hold slack, func FF             +8.4 ps                +3.0 ps
cell area                       4,087.12 um2           4,087.15 um2
placed cells                    23,821                 23,801
wire length                     142,623 um             142,552 um
router violations               0                      0
power, peak workload            1.990 mW               1.999 mW
static IR drop                  0.41% (2.86 mV)        0.40%
clock slew                      55.2 ps                49.7 ps
synthesised cells               22,895                 22,895
==============================  =====================  =====================

Weakness
--------

- The same committed files gave a different layout on this machine: the flow does not repeat exactly
  across machines, although the thread count is pinned. Setup at SS is now +0.8 ps: met, with little room.
- The top of run 23 is built on this tile's views, not on final12's.
