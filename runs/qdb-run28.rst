qdb run 28: the top from synthesis with register arrays mapped to registers
=============================================================================

``make qdb_tile-final qdb-final`` at commit ``544ccdf`` in a scratch checkout, build folder
``/var/cache/qdb-build28``. The tile's build was copied from run 27's (final17, same files; the stage stamps
hash content, and the tile was not rebuilt). The top was built from synthesis (top eight threads). The run was
stopped in its clean stage by the end of one session and resumed in the next from the routed hold stage's
result; the clean stage ran again in full.

Stages
------

Times of day, stage stamps: synthesis 07:22, floorplan 07:24, placement 07:44, tree 07:47, placed hold 07:51,
route 08:37, routed hold and fix round 10:10, clean stage 12:17 (run again from 11:25), skew stage 13:11,
final 13:16.

- Routed hold stage: setup session +30.0 ps (nothing to repair), fix round's setup session +3.2 ps before and
  +23.1 ps after (flow extraction, SS).
- Skew stage (``skew_routed.log``): 2 clock-slew buffers (68.7 and 68.9 ps at SS); 1 private copy on
  ``rst_n`` (-3.0 ps at ``_40421_/A``, through ``hold10350 -> input933 -> place7684 -> _27126_ ->
  place7444``); 64 port buffers; 67 of 4,878 port registers over 50 ps, latest 122.7 ps after the mean
  (``g_clamp[7].u_iso_hold``); 7 registers moved (``g_clamp[7].u_iso_hold`` 78.8 ps earlier onto
  ``clknet_leaf_75_clk_top`` with no step buffer; six retire gates of ``clknet_feeder_7`` 39.4 ps earlier onto
  ``clknet_3_5_0_clk_top`` with one); 74 changes.
- Skew sessions: hold at FF -14.5 to +10.0 ps (func), +6.5 to +10.0 ps (shift); setup at SS -9.3 to +22.5 ps,
  and after the stage's routing -9.1 to +22.1 ps (flow extraction, new nets on the placement estimate).

Path ``rst_n`` on the cleaned database
--------------------------------------

Probe of the clean stage's database from the stopped session (``5_9_corner2_2.odb``; the resumed clean stage
gave the same -3.0 ps to the skew stage), func SS:

- ``rst_n`` to ``g_clamp[7].u_iso_hold/D``: +39.4 ps; data path 752 ps. Cells: input buffer at x 8.5 um, the
  reset inverter ``_27126_`` at x 205.4 um, back west to ``_40421_`` at x 62.0 um, then repeaters at x 89, 191,
  289, 350, 436 and 523 um to the register at x 607.0 um.
- ``rst_n`` to ``g_clamp[6].u_iso_hold/D``: -3.0 ps, the worst setup endpoint.
- ``g_clamp[7].u_iso_hold``'s clock: 881.1 ps late and 766.8 ps early at its pin, 824.0 ps midway, 122.8 ps
  after the registers' mean (701.2 ps), through ``clkbuf_leaf_75_clk_top`` (x 458.6 um),
  ``clkbuf_feeder_11`` (x 605.3 um, 165.9 ps of slew at its input) and ``clkbuf_leaf_29_clk_top_regs_span5``.

Sign-off
--------

Whole run, ``signoff run signoff/qdb.toml -j 6 --record`` in the scratch checkout, on run 28's final database
(the tile's sign-off report copied from run 27's build, same GDS): SIGNOFF FAIL, 23 passed. The run's record
in ``runs/signoff.csv`` was not kept. Output: ``runs/qdb-run28-signoff.txt``.

- Passed: rtl (6 of 6: row P-18 closed), equiv, gatesim, lvs, levels, goals, ir (1.72%), power, crossings,
  bench, coverage, mutants (28 of 30, control 17 of 20), structure, design, grid, parasitics, corners, sdc,
  constrained, exceptions, macros, placement, size. Not applicable: rebuilt, frozen, lock, antenna, faults,
  record.
- slack: setup at func SS -10.7 ps, ``rst_n`` to ``u_scoreboard.g_slot[19].u_retire_gate.u_icg/ENA``, 9 of
  10,843 endpoints, -32.6 ps in all (row P-19); hold +10.0 ps at FF.
- clocks: port skew 77.7 ps at SS against 58.8 ps (``u_scoreboard.g_slot[56].retire_value[10]``, 434 of 3,427
  port registers over, 404 of them retire registers), 72.9 ps at TT, 71.2 ps at FF; clock slew 135.2 ps at TT
  at ``g_clamp[7].u_iso_hold/CLK`` against 60 ps (row P-20).
- electrical: slew 396.6 ps at ``place7491/A`` and 332.6 ps at ``wire7687/A`` against 320 ps (row P-22).
- routing: 4 corner-spacing markers, 2 on M3 and 2 on M4; drc: 1 marker, M3.S.6 at (335.76, 99.26) um (row
  P-23).
- Mutant survivors: 20 (``scan_mode`` stuck at 0 at the ``scan_out`` gate of tile chain 19), 23, 106, 107,
  108 (Surviving mutants document).

==============================  ==============
Figure (sign-off report)        run 28
==============================  ==============
placed cells                    36,957
synthesised cells               27,919
registers                       4,590
cell area                       4,825.2 um2
wire length                     486,918 um
setup slack, func SS            -10.7 ps
hold slack, func FF             +10.0 ps
clock slew, TT                  135.2 ps
port skew, SS                   77.7 ps
clock latency (register mean)   705.4 ps
static IR drop                  1.72% (12.0 mV)
power, peak workload            36.79 mW
router violations               4
drc violations                  1
==============================  ==============

Worst setup path at sign-off
----------------------------

func SS, ``rst_n`` to the clock-gating check of ``u_scoreboard.g_slot[19].u_retire_gate.u_icg/ENA``
(``timing/func/SS/setup.rpt`` of the run):

=============================================  =========  ==========
Point                                          delay      time
=============================================  =========  ==========
reference register's clock                     753.4 ps   753.4 ps
input budget (30% of 1,176 ps)                 352.8 ps   1,106.2 ps
``rst_n`` to the reset inverter ``_27126_``    188.5 ps   1,294.7 ps
on to ``wire13114`` (BUFx24, 74 loads)         286.2 ps   1,580.9 ps
``_40563_`` (AO21x2) to ENA                    158.4 ps   1,739.3 ps
gate's clock pin                               630.5 ps   1,806.5 ps
uncertainty and setup                          -77.9 ps   1,728.6 ps
slack                                                     -10.7 ps
=============================================  =========  ==========

The gate's clock comes 122.9 ps before the reference register's: a clock gate stands one gate delay and its
GCLK net ahead of its registers, and an input port's budget counts from the registers' mean.

Netlist simulations
-------------------

``make iso-sim scan-sim xprop-sim`` on run 28's final netlists (excerpts: ``runs/qdb-run28-sims.txt``), the
first on the strip's final netlists: ISO PASS (801 quads accepted and dispatched once each, 101 retires in
visit order, 1,793 cycles); SCAN PASS, 70 of 70 chains, 911 shifts, top 4,590 and tile 6,775 flip-flops;
CELLS PASS; XPROP PASS on the synthesised and the final netlist (489 edges checked).

Clock arrivals against the mean
-------------------------------

Probes of the cleaned and the final database with fresh extraction (func SS, midway arrivals as sign-off reads
port skew):

==============================================  ==========  ==========
Register                                        cleaned     final
==============================================  ==========  ==========
registers' mean                                 701.2 ps    705.4 ps
``u_scoreboard.g_slot[2].retire_value[0]``      +41.4 ps    +60.9 ps
``u_scoreboard.g_slot[30].retire_value[0]``     +35.4 ps    +64.5 ps
``u_scoreboard.g_slot[56].retire_value[10]``    +53.6 ps    +77.7 ps
registers over 58.8 ps                          1           405
==============================================  ==========  ==========

Every retire gate sits under ``clknet_3_5_0_clk_top`` (22 loads), in both databases: ``g_slot[2]`` on
``clknet_leaf_75_clk_top`` (where ``g_clamp[7].u_iso_hold`` was hung), ``g_slot[30]`` on
``clknet_leaf_60_clk_top``, ``g_slot[56]`` on ``clknet_feeder_7`` before and on the step buffer's
``clknet_port_0`` after the skew stage (Design review, row P-20).

Changes judged on run 28's databases
------------------------------------

Scratch runs, each with its own work folder, from the committed scripts named:

- ``eco_skew.tcl`` of ``215a3b7`` on run 28's and run 27's cleaned databases: with the parasitics read again
  after the private copy, port_skew.tcl read 235.4 ps of setup on ``g_clamp[7].u_iso_hold`` (272.5 ps before);
  on run 27's database 806 registers on input-port paths under 20 ps, ``g_clamp[7].u_iso_hold`` at -171.6 ps
  took one step buffer, ``g_clamp[6].u_iso_hold`` (69.8 ps late, -92.0 ps) was no longer moved.
- The skew stage of ``215a3b7`` on a copy of run 28's build (``/var/cache/qdb-build28b``, views and stamps
  set newer by hand after the copy) matched run 28's figures through its setup session (-9.3 to +22.5 ps) and
  was stopped.
- ``eco_skew.tcl`` of ``200c9e1`` on run 28's cleaned database: ``g_clamp[7].u_iso_hold`` moved 55.8 ps
  earlier through a step buffer beside ``clkbuf_leaf_75_clk_top``; after the moves 1 port register over 50 ps,
  latest 74.3 ps after the mean (row P-20).
- The tree stage of ``200c9e1`` on run 28's placement: the feeders' registers -13.6 to +58.9 ps from the mean
  after five rounds, against -23.0 to +112.5 ps in run 28's own tree stage; ``clkbuf_feeder_11`` 55.4 ps off
  the rounds' expectation (row P-21).
- ``qdb_slew_repeaters`` of ``200c9e1`` on run 28's final database with its extraction, ``scan_mode`` and
  ``scan_en`` free: 5 nets took a buffer (``net4212`` at 396.6 ps, ``net7687`` at 332.6 ps, three more over
  290 ps), and no pin read over 320 ps before routing (row P-22).

- ``eco_corner.tcl`` of ``90468d7`` on run 28's skew-stage result (``5_route.odb``), twice: the first pass
  patched the two M4 markers; the second read 17 corner-spacing markers against 19 (15 patched before, the
  two M3 markers without a clear patch) and the same counts of every other kind. Sign-off's routing check on
  the patched database (``--only routing``, scratch checkout of ``544ccdf``): only the two M3 markers.
- One free round as ``skew_stage.sh`` of ``198de9b`` runs it, on that patched database: ``eco_free.tcl`` took
  the wires off 66 nets, ``eco_route.tcl`` routed 141 nets again with every other net held, and two patch
  passes left no marker unpatched (15 corner-spacing markers, all patched before; the router's check read 2
  more Min Width and 2 more EolKeepOut markers than before). Sign-off's routing check on the result: PASS, 6
  of 6 (scratch run). Timing after the round was not measured.

Picture
-------

``make qdb-picture STAGE=final`` on run 28's build: ``runs/img/qdb-final.png``.
