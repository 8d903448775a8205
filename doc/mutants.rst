Surviving mutants
=================

Sign-off's mutant check draws 30 mutants a level and 20 more in control logic, and runs the testbench on each.
The check passes at both levels. The mutants below survive it. For each, the RTL was read to find what it
changes at a port, a register or a report that the Interface defines. None was found, so no test can catch it
there. This is a reading of the RTL, not a proof.

=========  =====================================================  =========  ========  =========================
Level      Run                                                    Caught     Control   Survivors
=========  =====================================================  =========  ========  =========================
qdb        ``signoff run signoff/qdb.toml --only                  28 of 30   17 of 20  22, 29, 106, 107, 108
           lock,design,bench,coverage,mutants`` at ``17b7227``
           (RTL and testbench as at ``8627d9b``)
qdb_tile   whole sign-off run of final12 (``11cd4ed``)            29 of 30   18 of 20  6, 93, 96
qdb        whole sign-off run of run 28 (``544ccdf``)             28 of 30   17 of 20  20, 23, 106, 107, 108
qdb        ``signoff run signoff/qdb.toml --only                  28 of 30   17 of 20  20, 23, 108, 109, 110
           lock,design,bench,coverage,mutants`` at ``2ca705b``
           (RTL as at ``33bf668``)
=========  =====================================================  =========  ========  =========================

Mutant 103 of ``qdb`` was set aside by the check's rule for RAM pins and scan mode, and redrawn; at ``2ca705b`` the
same change was drawn as mutant 104 and set aside. The draw at ``2ca705b`` numbers the control mutants two higher
than run 28 from 106 on. One more ``qdb_tile`` mutant was reported as equivalent.

The testbench catches tile mutants 22 (dispatch register gate stuck on) and 106 (a record built one cycle
late), since it checks ``disp_data`` between dispatches and models the completion path cycle by cycle, so
that a late record delays a core held at 16 outstanding (run ``order``).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why nothing defined changes
   * - qdb 20 (run 28)
     - ``scan_mode`` stuck at 0 at the ``scan_out`` gate of tile chain 19
     - In the RTL the tile drives its ``scan_out`` with 0 (the chains are inserted by the flow), so the gate's
       output is 0 with either enable. The tile chains are shifted only in the netlist simulation (Simulations
       document), which no mutant reaches.
   * - qdb 22, qdb 23 (run 28)
     - ``u_sram_retire`` read enable stuck at 1
     - The retire word is used only with ``stage_valid``, which follows a cycle with a read at the same
       address, so the extra reads return the data the original read.
   * - qdb 29
     - reset value of tile 7's COST entry 14 is 19, not 3
     - The tile leaves reset only in WAKE, and REPLAY writes every COST entry before ``iso_active`` falls and
       before any quad is accepted. COST read-back reads the top's copy.
   * - qdb 103
     - tile 3's input stage gate loses ``!rst_n``
     - The stage registers keep old data over a reset, but every reader uses them only with ``stage_valid``,
       which resets to 0 and rises at an edge that loads them.
   * - qdb 106; qdb 108 at ``2ca705b``
     - walker ``entry_valid`` stuck at 1 in the read-slot choice
     - The walker may read a stale slot. The admit stage's word is not disturbed, and the flags of an invalid
       entry are cleared at its refill before release can use them.
   * - qdb 107, qdb_tile 6; qdb 109 at ``2ca705b``
     - tile completion ``idle`` term stuck at 1
     - Every completion held in the tile is still counted as outstanding, so ``t_idle`` is 0 through the lane
       term. It differs only when a core returns a completion that it was never sent, which the Interface does
       not allow.
   * - qdb 108; qdb 110 at ``2ca705b``
     - merge ``taken_count`` loses its reset
     - Every ``taken_count`` is written at the edge before ``stage_valid`` rises, and read only with it.
   * - qdb_tile 93, 96
     - completion FIFO head gate enabled without a push
     - The extra loads happen only when the FIFO ends the cycle empty. The head of an empty FIFO is never
       read, and the next push loads it in both designs.
