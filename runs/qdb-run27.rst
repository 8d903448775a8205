qdb run 27: both levels from an empty build with the tile's hold stage and the trunk at three times the width
=============================================================================================================

``make qdb_tile-final qdb-final`` on an empty build folder (``/var/cache/qdb-build27``) at commit ``6a716db``
(tile six threads, top eight); started at the end of one session and resumed in the next from the last
finished stage. The tile of this run is final17 (runs/qdb_tile-final17.rst, SIGNOFF PASS).

rtl check: cause and fix
------------------------

Runs of ``signoff run signoff/qdb.toml --only rtl`` in scratch checkouts, each with its own ``--out``.

=====================================================  ==========================  =========================
RTL and netlist                                        result                      unmatched (RTL / netlist)
=====================================================  ==========================  =========================
run 24b's RTL, run 24b's netlist                       PASS, 4,614 registers       0 / 0
this RTL, run 24b's netlist                            FAIL, 2,378 of 3,115        1,637 / 1,623
this RTL less the scan_in gates, run 24b's netlist     PASS                        0 / 0
this RTL less the scan_out gates, run 24b's netlist    FAIL, 2,378 of 3,115        1,637 / 1,623
this RTL, gates enabled by 1, run 24b's netlist        PASS                        0 / 0
this RTL, run 26's netlist                             FAIL, 1,364 of 3,808        869 / 856
same, [[inserted]] ports only the top's 6 chains       FAIL, 1,364 of 3,808        869 / 856
same, scan_mode held at 0 as well as scan_en           FAIL, 1,195 of 3,632        1,062 / 1,043
same, patience 8                                       FAIL, 1,364 of 3,808        869 / 856
this RTL, synthesised netlist of 544ccdf               PASS, 6 of 6, 60 s          0 / 0
=====================================================  ==========================  =========================

- Run 24b's netlist has no scan gates: with this RTL, 101 tile scan inputs differ, and the rows on it show
  only that the scan_in gates change the tile's inputs.
- The unmatched registers of run 26's netlist are the register arrays that synthesis turned into memories.
  Synthesis (``mem.json``) had ``u_merge.head_record`` as 2 words of 76 bits, ``u_merge.taken_count`` 2 of
  12 and ``u_picker.predicted`` 2 of 64 in run 24b; since ``b88fed1``, ``u_picker.predicted`` is 8 words of
  16 and the others are unchanged. The registers take the words' names (``u_merge.head_record[1][75]``).
- The check's logs hold two readings of the RTL: one with 8 words an array (``u_merge.head_record[7]``, 19
  bits), one through a synthesis script with 2 merged words an array. Run 24b's netlist matched the second;
  run 26's matches neither.
- Fix (``544ccdf``): the top's synthesis maps register arrays to registers before its memory passes
  (``flow/qdb/canonicalize.tcl``); no memory is left in ``mem.json``, and each register has the RTL's name
  (``u_picker.predicted[7][15]``). Synthesised cells 24,397 against 23,677 without it (+3.0%), registers
  4,590 against 4,593.
- Run 27 was built before the fix; its rtl check is expected to fail as run 26's did. Run 28 is the first
  layout with it.

Top: routing and the skew stage
-------------------------------

- Stages: synthesis 04:41, placement 05:02, tree 05:05, placed hold 05:09, route 05:58, routed hold and fix
  round to 07:26, clean stage to about 08:45, skew stage to about 09:40 (times of day, stamps).
- Skew stage (``skew_routed.log``): 2 clock-slew buffers (leaves at 66.4 and 70.3 ps at SS); 1 private copy
  on ``rst_n`` (-113.6 ps at ``_41404_/A``); 64 port buffers; 3 port registers moved
  (``g_clamp[6].u_iso_hold`` 69.7 ps late, 40.9 ps earlier; two slot clock gates 56.7 ps late, 57.1 ps
  earlier); 70 changes.
- Setup at SS on the flow's extraction: -113.6 ps before the skew stage's setup session, -82.8 ps after it;
  -93.8 ps after the stage's routing, -102.1 ps after the fix session. Worst endpoint
  ``g_clamp[7].u_iso_hold/D`` from ``rst_n`` (Design review, row P-19). Hold at FF +10.1 ps (func and shift).

Path ``rst_n`` to ``g_clamp[7].u_iso_hold/D`` after the clean stage, func SS (probe of ``5_9_clean.odb``
with the skew stage's parasitics set-up; run 26's database the same way):

==========================================  ==============  ==============
Part                                        run 26          run 27
==========================================  ==============  ==============
reference register's clock arrival          729.1 ps        759.2 ps
capture register's clock arrival            700.3 ps        664.0 ps
``rst_n`` pin to D                          656.7 ps        755.5 ps
repeaters after the reset logic             6, about 80 um  5, 105-120 um
slew at D                                   99.7 ps         148.1 ps
slack                                       +57.7 ps        -113.6 ps
==========================================  ==============  ==============

Pictures
--------

``make qdb-picture STAGE=final`` and ``make qdb_tile-picture STAGE=final`` on run 27's build:
``runs/img/qdb-final.png`` (the top, tiles as their abstracts) and ``runs/img/qdb_tile-final.png`` (final17).

Sign-off
--------

Whole run, ``signoff run signoff/qdb.toml -j 6`` (not recorded), on run 27's final database: SIGNOFF FAIL, 25
passed. Output: ``runs/qdb-run27-signoff.txt``.

- Passed: drc (the trunk at three times the width: no M4.W.3 or M5.W.3 marker; Design review, row P-17),
  levels (tile final17), clocks 13 of 13 (port skew 54.7 ps against 58.8 ps, clock slew 49.7 ps), lvs, ir
  (1.72%), gatesim, equiv, structure, mutants, coverage, bench and the rest.
- slack: setup at func SS -97.8 ps, ``rst_n`` to ``g_clamp[7].u_iso_hold/D``, 7 of 10,849 endpoints, -288.8 ps
  in all (row P-19); hold +10.2 ps.
- rtl: 1,024 of 3,468 registers, 33 SRAM inputs (synthesis before ``544ccdf``; row P-18).
- routing: 2 corner-spacing markers, M4 at (379.650, 99.348) um (``net7916`` and ``tq_data[63]``) and M5 at
  (45.108, 115.573) um (``net6401`` and ``tile_scan_in[17]``), which the skew stage's patch passes left.
- electrical: slew 391.1 ps at ``place6041/A`` at SS (limit 320 ps), one pin in each mode and corner.
- record: figures of run 24b's floorplan in ``runs/signoff.csv``.

==============================  ==============
Figure (sign-off report)        run 27
==============================  ==============
placed cells                    37,194
synthesised cells               27,392
cell area                       4,830.8 um2
wire length                     487,356 um
setup slack, func SS            -97.8 ps
hold slack                      +10.2 ps
clock slew                      49.7 ps
port skew                       54.7 ps
clock latency (register mean)   697.4 ps
static IR drop                  1.72% (12.0 mV)
power, peak workload            36.56 mW
router violations               2
drc violations                  0
==============================  ==============
