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
- Clean stage (from 05:57): three corner passes (209 corner-spacing markers, 196 patches in the first pass; 15
  markers after the third), then free rounds; in progress at the last landing.

Open at the last landing
------------------------

The skew stage, the final stage, the top's whole sign-off run, the structural checks on the final databases,
the netlist simulations, flat timing, the VDD_SE drop sum and the IR maps of run 31 had not run.
