qdb_tile final19: the tile of run 31, from an empty build
=========================================================

``make qdb_tile-final NUM_CORES=6`` in a clean clone (``/var/cache/rel-b``, build folder
``/var/cache/qdb-build-relb``, empty at the start) at commit ``33bf668``: the RTL change of that commit (credit
pulse, Design review row P-24; slot mapping, row P-3) and the tile flow unchanged since ``6a716db``. Six
threads a session. The views are the ones run 31's top reads.

Floorplan
---------

Die 78.03 x 90.99 um (329 rows; the core height follows the synthesised area at 58%): 22,785 synthesised
cells, 3,900.9 um2 over a core of 6,739.5 um2, 57.88% (floorplan check, ``make floorplan-check`` on this
build).

Hold stage
----------

``hold_routed.log``: worst hold slack at FF +4.2 ps before the session, +10.0 ps after (152 nets changed);
``hold_routed_route.log``: the tile routed again in full.

Sign-off
--------

Whole run, ``signoff run signoff/qdb_tile.toml -j 6 --record``: SIGNOFF PASS, 26 passed; not applicable:
lock (no locked copy beside the clean clone), frozen, macros, antenna, rebuilt, levels, faults, record
(figures written to ``runs/signoff.csv``). Output: ``runs/qdb_tile-final19-signoff.txt``.

==============================  =====================  =====================
Figure (sign-off report)        final19                final17
==============================  =====================  =====================
verdict                         SIGNOFF PASS           SIGNOFF PASS
setup slack, func SS            +12.5 ps               +6.1 ps
hold slack, func FF             +4.3 ps                +8.8 ps
hold slack, func SS / TT        +13.6 ps / +9.1 ps     +22.9 ps / +16.5 ps
clock slew                      42.8 ps                39.9 ps
port skew, SS                   22.8 ps                27.7 ps
synthesised cells               22,785                 22,895
placed cells                    23,529                 23,703
cell area                       4,058.1 um2            4,066.6 um2
utilisation                     60.7%                  60.7%
wire length                     141,805 um             139,142 um
power, peak workload            1.848 mW               1.841 mW
static IR drop                  0.36% (2.53 mV)        0.36% (2.51 mV)
die area (goal at most 7,200)   7,099.9 um2            7,121 um2
mutants                         29 of 30, 18 of 20     29 of 30, 18 of 20
lines / branches                100% / 100%            100% / 100%
==============================  =====================  =====================

Reading
-------

- Hold at FF is met by 4.3 ps, the least of the tile's recent runs (final17 +8.8 ps); run 31's flat timing reads
  it inside the top.
