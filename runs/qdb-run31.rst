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

Open at the last landing
------------------------

The end of the skew stage, the final stage, the top's whole sign-off run, the structural checks on the final
databases, the netlist simulations, flat timing, the VDD_SE drop sum and the IR maps of run 31 had not run.
The session ended before them; the build folder keeps every stage's database, and ``make qdb-final`` resumes
from the last finished stage.
