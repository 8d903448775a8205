qdb run 29 and tile final18: both levels from an empty build folder
===================================================================

``make signoff NUM_CORES=6`` in a clean clone (``/var/cache/rel-a``, build folder
``/var/cache/qdb-build-rela``, empty at the start), started at ``215a3b7``; the make was stopped and started
again twice after a pull: at ``200c9e1`` after the top's placement (the tree stage ran again) and at
``198de9b`` in the routed hold stage (which ran again). The tile, the top's synthesis, floorplan and placement
ran at ``215a3b7``, the tree, placed hold and route stages at ``200c9e1``, the later stages at ``198de9b``; the
stage stamps hash content, and each stage's inputs are the same at ``198de9b``. ``155670e`` came after this
run's skew stage and is not in it.

Stages
------

Times of day, stage stamps: tile final before 13:53; top synthesis 13:53, floorplan 13:54, placement 14:08,
tree 14:14 (again at ``200c9e1``), placed hold 14:17, route 15:00, routed hold 15:57, clean 16:05 (no free
round), skew 16:48 (one free round, 2 markers), final 16:52.

- Tree stage: the clock-balance feeders' registers -14.3 to +61.7 ps from the mean after five rounds.
- Routed hold stage: the fix round's setup session put 3 slew repeaters (``FLW-0939``), -8.2 ps before and
  +22.3 ps after (flow extraction).
- Skew stage: 3 clock-slew buffers; 14 of 4,872 port registers over 50 ps, latest 65.7 ps; 14 registers
  moved with a step buffer beside the far driver (``g_clamp[7].u_iso_hold`` onto ``clknet_feeder_9``, driver
  216 um off); after the moves the latest port register read 80.5 ps (flow estimate, Design review row
  P-20); setup session +13.6 ps before, +23.3 ps after; fix sessions +12.2 to +21.7 ps.

Sign-off
--------

Tile final18, ``signoff run signoff/qdb_tile.toml -j 6`` from ``make signoff`` (not recorded): SIGNOFF PASS,
27 passed; setup +6.8 ps at SS, hold +7.8 ps at FF; 22,895 synthesised cells, die area 7,121 um2, power
1.841 mW.

Top run 29, ``signoff run signoff/qdb.toml -j 6`` from ``make signoff`` (not recorded): SIGNOFF FAIL, 25
passed (``runs/qdb-run29-signoff.txt``).

- Passed: routing (0 router violations) and drc (0 markers) with the M4 patches and the skew stage's free
  round (row P-23); rtl, equiv, gatesim, lvs, levels, ir (1.72%), mutants and the rest.
- slack: setup -5.3 ps at func SS, ``g_clamp[7].u_iso_hold/QN`` to ``u_picker.predicted[7][13]``, 2
  endpoints; hold +9.7 ps.
- clocks: port skew 97.6 ps at SS (``u_regs.g_limit[4].value[2]`` 97.6 ps before the mean, 136 of 3,427
  port registers over), 88.2 ps at TT and 86.8 ps at FF (``g_clamp[7].u_iso_hold`` late); clock slew 348.0 ps
  at TT at ``g_clamp[7].u_iso_hold/CLK``.
- electrical: 14 pins over 320 ps of slew, the worst the inputs of ``clkbuf_leaf_55_clk_top_regs`` and
  ``clkbuf_leaf_56_clk_top_regs`` at 466.0 ps (SS): clock leaves behind feeders that stand beside their
  source and drive the wire to their group (row P-21).
- record: the top's figures in ``runs/signoff.csv`` are of an earlier floorplan.

==============================  ==============
Figure (sign-off report)        run 29
==============================  ==============
placed cells                    37,522
synthesised cells               27,919
cell area                       4,866.1 um2
wire length                     489,990 um
setup slack, func SS            -5.3 ps
hold slack                      +9.7 ps
clock slew, TT                  348.0 ps
port skew, SS                   97.6 ps
clock latency (register mean)   692.7 ps
static IR drop                  1.72%
power, peak workload            36.61 mW
router violations               0
drc violations                  0
==============================  ==============

Simulations and flat timing
---------------------------

``make signoff``'s ``sims`` step on this build (``runs/qdb-run29-sims.txt``): ISO PASS, SCAN PASS, CELLS PASS,
XPROP PASS (synthesised and final netlists). Flat timing (``make flat-timing``): hold met in every view; setup
in func SS -20.4 ps flat, on a path out of a tile into ``g_clamp[6].u_t_backlog`` (the top alone -5.3 ps, the
tile alone +6.8 ps), and the step failed on it.

Reading
-------

- The feeders beside their sources (``200c9e1``) leave long wires behind BUFx24 feeders to clock leaf
  buffers: 466 ps of slew at those leaves' inputs, and registers up to 97.6 ps early. The tree stage's
  rounds read the feeders' registers within -14.3 to +61.7 ps on the placement estimate.
- The far moves of ``198de9b``'s skew stage made ``g_clamp[7].u_iso_hold`` late and slow-edged (348.0 ps);
  ``155670e`` stops such moves.
