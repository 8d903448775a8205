qdb runs 16 and 17: routed hold repair by mode and corner, tile trunk over pairs, M8 grid every 5.4 um
======================================================================================================

``make qdb-final NUM_CORES=8`` with the tile of final12. Run 16 was stopped at global routing; run 17 reached
GDS at commit ``2a2ba63`` (flow files as committed there; the routed step's iteration limit was raised between
its first and second routed attempts, see below).

Changes against run 15
----------------------

- Place stage: the design repaired once more with ``scan_mode``'s case analysis lifted (its inverter to the
  clamp-enable gates became INVx2 with one BUFx12f).
- Tree: tile gate ICGx4; tile trunk with a BUFx24 over each pair of tile pins and one over each pair of those;
  register leaves wider than 50 um cut (53 of 153 leaves into 70 more); each SRAM's clock pins on a leaf
  buffer of their own.
- Hold: one mode and corner a session (func SS, func FF, shift SS, shift FF), after the tree and after routing;
  the routed sessions read extracted parasitics through SPEF, remove the changed nets' wires, and
  ``flow/qdb/eco_route.tcl`` legalises, routes the top again and places fillers; the FF and shift sessions hold
  the nets under 60 ps of setup slack at SS.
- Grid: M8 straps every 5.4 um in the band, 1.0 um between VSS and VDD.

Run 16 (stopped)
----------------

The placed FF and shift sessions, unheld, put three hold buffers ahead of ``rst_n``'s input buffer: setup
-52.8 ps at SS into ``u_scoreboard.g_slot[105].u_retire_gate.u_icg/ENA`` (tree stage database, placement
parasitics); the global route stage's setup repair went from -40.3 ps to -44.5 ps over 710 iterations and was
stopped. Fix: the setup guard.

Run 17
------

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Tree, SS, placement parasitics              tile pins 280.3 to 299.4 ps (run 15: 294 to 342 ps);
                                            register clock pins 496.7 ps mean; 2 pins over 60 ps
                                            (``runs/qdb-run17-lat.txt``)
Hold after the tree, func SS                -101.3 ps to +9.6 ps, 144 buffers; 994 nets listed under
                                            60 ps of setup slack
Hold after the tree, func FF                -28.7 ps to +9.8 ps, 1,060 buffers, 877 nets held
Hold after the tree, shift SS / FF          +12.3 ps, nothing / -16.0 ps to +10.0 ps, 188 buffers
Global route                                setup repair -61.3 ps to +0.2 ps, 0 overflow
Hold after routing, func SS                 -5.5 ps to +15.3 ps, 47 buffers
Hold after routing, func FF                 -49.3 ps to +15.0 ps, 5,106 buffers, 9,103 nets changed
                                            (800 iterations had left -28.1 ps; 4,000 allowed)
Hold after routing, shift SS / FF           +34.8 ps, nothing / +5.1 ps to +14.9 ps, 46 buffers
Routed again (``eco_route.tcl``)            0 overflow (475,827 um), 0 violations, 17 min 22 s
Final                                       37,340 standard cells, SLVT 5.3% (``make qdb-vt STAGE=final``)
==========================================  ==========================================================

The routed FF misses were ports into the tiles: ``cmpl_data[366]`` to ``u_tile5/c_data[46]`` -46.5 ps, the
tile pin at 249.9 ps after the root against 267.4 ps for the reference register; the tile input holds 87.9 ps.
Placement parasitics had put the tile pins at 186 to 199 ps and the register mean at 306 ps at FF: the trunk's
root legs of 140 to 160 um (net7126: 3.8 kOhm, 30 fF extracted) took 108 ps routed.

Tile trunk repeaters (``TILE_CLOCK_REPEAT``, off): tried at the tree stage only, at 60 um (8 repeaters), tile
pins 324.9 to 335.3 ps at SS and 208.2 to 216.7 ps at FF on placement parasitics; not routed.

Sign-off
--------

``signoff run signoff/qdb.toml -j 8``, a whole run, on run 17's final database with the tile of final12.
Verdict: SIGNOFF FAIL (24 passed; open: slack, clocks, electrical; failed: ir and goals only on their stale
pending rows, since removed; record: no row for qdb in runs/signoff.csv, as this run was not recorded).

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
lock         PASS
design       PASS
bench        PASS     accept 100%, latency 7 cycles
coverage     PASS     lines 100% (639), branches 99.6% (281 of 282)
mutants      PASS     28 of 30, 17 of 20
gatesim      PASS     24 of 24 runs
size         PASS     27,560 synthesised cells
equiv, rtl   PASS     rtl 2,104 s
structure    PASS
crossings    PASS
placement    PASS     37,579 placed cells
macros       PASS
grid         PASS
routing      PASS     0 router violations, 414,140 um
power        PASS     37.60 mW, the tiles included
ir           pass     VSS 1.573% (11.0 mV at SRAM R), VDD 1.193%, VDD_SE 0.146% (the check failed on its
                      stale pending row only)
drc          PASS     deck on 199 of 992 windows
lvs          PASS
corners      PASS
parasitics   PASS
slack        OPEN     setup -11.8 ps at SS (13 endpoints, ``rst_n`` to ``u_walker.ret_data[15]``); hold func
                      SS and TT met, func FF -5.5 ps (10, ``u_regs.write_word[1]`` to
                      ``u_regs.error_region[7]``); shift -33.2 ps at SS (47, ``axi_awvalid`` to
                      ``u_regs.write_word[3]``), -28.0 ps at TT, -24.2 ps at FF
clocks       OPEN     clock slew 71.9 ps at TT at 1 of 4,593 pins (``u_walker.entry_region[4][5]``); port
                      skew 105.2 ps at SS at 77 of 3,430 port registers (``u_regs.replay_address[3]`` at
                      574.7 ps, mean 469.5 ps), 91.4 ps at TT, 84.3 ps at FF
electrical   OPEN     slew 608 ps at SS at the clock mux's select pins (``u_clocks.u_clock_mux.u_select_invert/A``,
                      ``u_mux/B2``): ``scan_mode``'s own net, which the place stage held during its repair
sdc          PASS
constrained  PASS
exceptions   PASS
levels       PASS     197,127 cells at both levels
goals        pass     the check failed on its stale pending row only
===========  =======  =========================================================================================

Causes read from the paths:

- Shift hold: in shift the flow's SDC holds ``scan_en`` at 1, the AXI gate's test pin, and OpenSTA then leaves
  the AXI registers untimed; sign-off times them. Fixed for run 18: the hold sessions free ``scan_en`` in shift.
- Setup at SS: seven hold buffers in a row on one branch of ``rst_n`` (two from each of func SS and func FF
  after the tree, three from shift FF), each on a net above the 60 ps guard when its session ran. Run 18 ends
  the routed step with a setup session at SS that keeps every buffer.
- Hold at FF: the top was routed again after the sessions with a margin of 15 ps; run 18 uses 25 ps.
- Port skew: the register leaves that the span cut left far from their parent got wire buffers
  (``wire7129``, ``wire7133``) and a long last wire: ``clkbuf_leaf_0_clk_top_regs`` 104.1 ps at SS.
- Electrical: fixed for run 18 in the routed setup session (repair with the clock mux released).

Netlist simulations (``make sims FLAT_JOBS=3`` on run 17 and final12): ISO PASS, SCAN PASS, XPROP PASS, CELLS
PASS (runs/sims-iso.log, runs/sims-scan.log, runs/sims-xprop.log). Flat timing (runs/sims-flat-timing-final.log):
flat func SS setup -35.2 ps at the crossing into the tiles (``_39168_/Y``), where the hierarchical sign-off
reads +405 ps on ``u_tile2/c_data[6]`` (run 15's layout): the tile's Liberty and the flat netlist disagree on
setup into the tiles; hold misses in the flat views as in sign-off (shift SS -42.7 ps). VDD_SE sum 0.542%
(``make ir-sum``, runs/ir-sum.log).

Netlist simulations (``make sims FLAT_JOBS=3`` on run 17 and final12): ISO PASS, SCAN PASS, XPROP PASS, CELLS
PASS; flat timing in ``runs/sims-flat-timing-final.log``.

Picture: ``runs/img/qdb-final.png`` (``make qdb-picture STAGE=final``).

Run 18
------

Run 17's flow with the routed step of commit ``0c1934c``: the hold sessions free ``scan_en`` in shift, the
routed margin is 25 ps, and a closing setup session at SS repairs setup and ``scan_mode``'s own net. The tree
and the placed FF session are as in run 17.

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Hold after the tree, shift SS / FF          -76.9 ps to +11.0 ps / -27.6 ps to -0.2 ps (AXI registers now
                                            timed in shift)
Hold after routing, func SS / FF            +0.6 ps to +25.2 ps, 12 buffers / -29.0 ps to -1.4 ps, 5,053
                                            buffers (4,000 iterations)
Hold after routing, shift SS / FF           +18.4 ps to +26.8 ps, 1 buffer / -9.8 ps to +15.3 ps, 5,152
                                            buffers
Setup after routing, func SS                -2.7 ps to +29.5 ps (changed nets without wires), 9 buffers in
                                            14 nets by the electrical repair
Routed again                                0 overflow (484,944 um), 0 violations, 22 min 15 s
Final                                       44,253 standard cells, SLVT 4.5%
==========================================  ==========================================================

``signoff run signoff/qdb.toml -j 10 --record``, a whole run, on run 18's final database with the tile of
final12: SIGNOFF OPEN (26 passed; open: slack, clocks, electrical, each on the pending list; figures written
to runs/signoff.csv).

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
slack        OPEN     setup -76.2 ps at SS (37 endpoints, ``rst_n`` to ``u_regs.g_limit[22].value[3]``; the
                      worst path to ``u_regs.write_data[0]`` passes eleven hold buffers before the branch buffer
                      ``place6893`` of 102 loads); hold met in every mode and corner (+9.5 ps worst)
clocks       OPEN     port skew 107.5 ps at SS at 77 of 3,430 port registers (``u_regs.cfg_addr[4]`` at 587.3 ps,
                      mean 479.8 ps); clock slew met (50.4 ps)
electrical   OPEN     slew 355.5 ps at SS at 13 pins (``_36415_/D``, ``place6328/Y``)
ir           PASS     VSS 1.57%, VDD 1.19%, VDD_SE 0.15%
power        PASS     37.62 mW
placement    PASS     44,492 placed cells
routing      PASS     0 router violations, 417,532 um
rtl          PASS     4,031 s
goals        PASS
others       PASS     lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, macros,
                      grid, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels
===========  =======  =========================================================================================

Netlist simulations (``make sims FLAT_JOBS=3``): ISO PASS, SCAN PASS, XPROP PASS, CELLS PASS; flat timing: every
hold view met; setup at SS missed, flat func -123.0 ps at the crossing into the tiles (``_39168_/Y``), top func
-75.5 ps. Picture: ``runs/img/qdb-final.png``.

Against run 17: the hold items and clock slew are met, the scan_mode net is met; setup at SS fell from -11.8
ps to -76.2 ps, and the routed sessions added 10,218 hold buffers against 5,199. The setup guard is one
snapshot at SS taken before the sessions; the FF and shift sessions each added buffers on nets that were above
it, and they piled up on ``rst_n``'s path.

Notes moved from the scripts
----------------------------

- Tiles' clock gate, first tree of run 16: it drives the tile trunk's root on the band's first row, 40 um
  away; as ICGx1 it took 68 ps and gave 122 ps of slew at SS. Fix: ICGx4 (``TOP_SMALL_GATE``).
- SRAM clock pins, first tree of run 16: hung on the nearest register leaf itself, they put 30 um of wire and
  their pins on it, and its other registers saw up to 126.7 ps of slew at SS. Fix: a leaf buffer of their
  own on that leaf's input net (``flow/qdb/post_cts.tcl``).
- Place stage of run 16: the repair of ``scan_mode``'s own net stopped the stage with RSZ-3006, since its
  load, the clock mux, is kept as instantiated. Fix: the net is held there (``flow/qdb/post_detail_place.tcl``).
