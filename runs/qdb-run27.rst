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
