qdb run 31: both levels from an empty build folder at the RTL of 33bf668
========================================================================

A clean clone (``/var/cache/rel-b``, build folder ``/var/cache/qdb-build-relb``, empty at the start):
``make qdb_tile-final NUM_CORES=6`` at ``33bf668``, then ``make qdb-final NUM_CORES=8`` at ``1ad0360``. The
clone was pulled to later commits while the make ran; those commits change documents, tests, checks, sign-off
configuration and records; under ``rtl`` and ``flow`` they remove the SLVT report target of ``flow/flow.mk``
and its script ``flow/common/vt_share.tcl``, which no stage reads. First layout of:

- the RTL of ``33bf668``: credit pulse judged against held in its own cycle (Design review, row P-24); slot
  {ry[0], (rx + 47 ry[6:1]) mod 64} (row P-3);
- the clock-slew copies of ``342dfc1`` (row P-20) and the routed setup margin of 40 ps;
- ``155670e`` (no port-register move to a far clock net) and ``07638dd`` (clock-balance feeders at their
  groups' centres), which run 29 did not have.

The tile of this run is final19 (runs/qdb_tile-final19.rst): SIGNOFF PASS, 26 passed, recorded.

Stages
------

Times of day, stage stamps: tile final 02:28; top synthesis 02:33, floorplan 02:35, placement 02:59, tree
03:02, placed hold 03:06, route 04:11.

- Synthesis: 27,901 cells, 36,598.5 um2 (``synth_stat.txt``).
- Floorplan check on ``2_floorplan.odb``: die 690.174 x 140.940 um, 4.90:1, channels 7.938 um, margins
  5.184, 5.184, 5.400 um, 244 of 244 clock, test and AXI pins west, 2,740 of 2,740 wide-interface pins north in
  the pin order; PASS.
- Placement: setup -51.8 ps before repair, +3.4 ps after (ideal clocks).
- Tree stage: 18 feeders for 71 register leaves over 716.8 ps (mean 686.8 ps at SS); after five rounds
  ``clkbuf_feeder_17`` registers at 788.8 ps against a mean of 688.8 ps (106.7 ps off the rounds' expectation),
  the others within 745.7 ps.
- Placed hold: func SS -109.4 to +9.6 ps, shift SS -90.1 to +8.7 ps, func FF -22.4 to -3.6 ps, shift FF -40.5
  to -11.6 ps.
- Route: 0 violations.
- Routed hold stage (04:11 to 05:57): func FF -25.3 to +10.0 ps, func SS +3.2 to +10.2 ps, shift FF -7.1 to
  +10.0 ps, shift SS +13.0 ps; setup session -4.2 to +40.7 ps (85 nets changed); routing again in full, 0
  violations; fix round: func FF +3.6 to +10.0 ps (26 nets), func SS +12.4 ps (0 nets), shift FF +10.0 ps (2
  nets), setup +0.3 to +43.7 ps (44 nets). Between the setup session and the fix round's setup session, across the
  routing again, the worst setup slack fell from +40.7 to +0.3 ps (flow extraction); the setup margin of 40 ps
  kept it above 0.
- Clean stage (05:57 to 06:45): three corner passes (209 corner-spacing markers and 196 patches in the first
  pass; 15 markers after the third, all patched before), one free round (2 markers, 115 nets routed again),
  three corner passes more (13 markers left, all patched before: a patch already stands on each).
- Skew stage (from 06:45): 2 clock-slew copies (``clkbuf_slew_0``, a copy of
  ``clkbuf_leaf_26_clk_top_regs_span1``, for 1 pin at 60.4 ps; ``clkbuf_slew_1`` for 2 pins at up to 74.7 ps
  at SS); 0 private copies, 64 port buffers; mean of the port registers 693.2 ps at SS, latest 60.6 ps after it,
  241 of 4,875 over 50 ps; ``g_clamp[7].u_iso_hold`` moved onto ``clknet_feeder_17`` (24.1 ps earlier), 23
  units left (retire gates under ``clknet_3_5_0_clk_top`` 50.9 to 56.9 ps late, whose drivers stand 70 to 82
  um off); after the move the latest port register reads 56.9 ps (flow estimate; limit 58.8 ps); 0 registers
  delayed on input-port paths. Sessions: func FF hold +4.4 to +10.1 ps, shift FF +10.1 ps, setup +15.1 to
  +41.3 ps; routing of the changed nets (0 violations after the router's passes), corner passes (87 markers,
  74 patches; 14 left, all patched before); fix sessions on the routed result: func FF hold +2.4 to +10.1 ps
  (72 nets), shift FF +10.1 ps (0 nets), setup -3.3 to +37.6 ps (2 nets); routing of the fix sessions' nets
  in progress at the last landing (07:49).

End of the skew stage, final stage (next session)
-------------------------------------------------

- The stop at the end of the previous session came during the first corner pass after the fix sessions'
  routing. The rest of ``flow/qdb/skew_stage.sh`` ran from its saved ``5_9_skew_fixed.odb`` by its own
  functions (corner passes, free rounds) in a driver kept outside the repository, and the stage's stamp was
  touched; ``make qdb-final`` then ran the final stage. The rest of the stage was not rerun from its start.
- Corner passes: 72 markers, 57 patches; then 15 markers, 0 patches, 1 without a clear patch.
- Free round 1: 1 marker, 104 nets routed again; the router ended at its 64th iteration with 3 violations
  (about two hours); corner passes: 52 markers, 38 patches; then 14 markers, all patched before; none left.
- Final stage: ended 11:19.

Sign-off and checks (11:19 to 12:10)
------------------------------------

Whole sign-off run of the top with ``--record``: SIGNOFF FAIL, 23 passed; failed routing, ir, drc, slack, clocks
(runs/qdb-run31-signoff.txt). The record's figures were not kept in runs/signoff.csv.

- slack: setup at SS -63.1 ps, ``rst_n`` to ``g_clamp[7].u_iso_hold/D``, 2 of 10,837 endpoints; hold +10.1 ps.
  The flow's extraction read +37.6 ps before the fix sessions' routing; this register was the one the skew stage
  moved 24.1 ps earlier onto ``clknet_feeder_17`` (Design review row P-19: rst_n paths).
- clocks: port skew of core_clk 78.6 ps at SS (limit 58.8 ps), 146 of 3,424 port registers over, the earliest
  ``u_picker.predicted[3][10]`` at 619.5 ps against a mean of 698.1 ps; 66.6 ps at TT, 59.6 ps at FF.
- routing and drc: one net, ``_23455_``, at (405.9, 119.7) um on M4 (end-of-line keep-out, spacing, rect-only;
  M4.AUX.3, M4.S.2, M4.W.5): a patch shape of the corner passes.
- ir: VSS 2.566% (limit 2.4%) at ``u_scoreboard.u_sram_retire``; VDD 2.071%; VDD_SE 0.262%, with the bump array.
- Passed: size, placement, design, structure, grid, crossings, parasitics, electrical, corners, equiv, bench,
  macros, coverage, power (36.8 mW), gatesim, exceptions, constrained, sdc, lvs, rtl, mutants, levels, goals.
- Checks on both final databases: UPF, scan, floorplan and SLVT PASS at both levels (outline 4.90:1, channels
  7.938 um, pins 244 west and 2,740 north in order, 6 top and 8 tile chains, SLVT 5.3% top and 3.3% tile).
- Netlist simulations: SCAN, CELLS, XPROP (synthesised and final) PASS; ISO FAIL on the final netlists, seed 1:
  ``ret_valid`` unknown at cycle 1,740, after power-back at cycle 1,251 (ISO passed on run 28's netlists).
  The synthesised netlists of both levels fail the same way at the same cycle (seed 1); the final netlists
  pass with seed 2 (801 quads, 97 retires in visit order). The cause lies before layout; not found at this
  landing.
- Flat timing: every crossing into and out of the tiles met at SS, TT and FF (least: setup +15.7 ps into the
  tiles at SS, hold +4.4 ps at FF in shift); the flat and top func SS checks fail on the rst_n path (-56.7 and
  -63.7 ps).
- ir-sum: tile 0.361% and top to the tile pins 0.262%, sum 0.623% (limit 2.4%): PASS. bump-check: PASS.
- Not run: IR maps.
