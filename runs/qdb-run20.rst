qdb runs 20 and 21: the clock's wires held when the top is routed again, and a fix round with every other net held
====================================================================================================================

Runs 20, 20b and 21 start from run 19b's route-stage database (``5_3_fillcell.odb``: same synthesis,
placement, tree and route stage, flow of ``6a99ebd``), with the tile of final12. Only the routed step
(``flow/qdb/eco.tcl``, ``flow/qdb/eco_route.tcl``, ``flow/qdb/frame.mk``) changed. Six threads in every
session.

Changes against run 19b
-----------------------

- ``flow/qdb/eco_route.tcl`` holds nets while the top is routed again after the routed sessions: each held
  net's wire is detached, its shapes become special wires of the same net (fixed for the router), its pins
  leave it, and after detailed routing it gets its pins and wire back. A net is held if it is routed, on no
  port, no cell on it is new, resized or moved (against the route stage's database), and no M1 or M2 shape
  of it lies over a pin of a new, resized or moved cell. ``ECO_HOLD clock`` holds clock nets only (first
  round), ``ECO_HOLD all`` every signal and clock net (fix round). Unchanged cells are locked while the new
  and resized ones are legalised.
- Fix round after the first round (``QDB_FIX_SESSIONS_routed``: func SS hold, func FF hold, shift FF hold,
  func SS setup), hold margin 10 ps (``QDB_FIX_MARGIN``); scan links still under the margin after the
  repair get a BUFx2 ahead of the SI pin alone (``flow/qdb/eco.tcl``, the setup guard lifted on that net);
  its setup session's electrical repair reads the routing, not the placement estimate. Then only the nets
  that the round changed are routed, every other net held.

Runs
----

Run 20: ``make qdb-final`` with the routed step of the flow of ``9a6baa0`` without its fix round (the script
then had the clock hold only; ``ECO_HOLD clock`` of ``9a6baa0`` does the same). Run 20b: the fix round's
recipe lines of ``flow/qdb/frame.mk`` at ``f33476f``, run by hand on run 20's routed database (copied to
``5_9_rerouted.odb``), since the flow's change touched the fix round only; a first fix round with the
setup session on placement estimates was stopped in its routing and its three hold sessions kept (their
code is the same at ``f33476f``). The stamps ``hold_placed.sha`` and ``hold_routed.sha`` were then written
by hand as their rules write them, and ``make qdb-final`` ran the final stage. ``make qdb-final`` from
committed files runs the whole routed step, both rounds, in one go.

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Routed sessions, first round                as run 19b: func FF -9.6 ps to +5.7 ps (6,651 buffers,
                                            RSZ-0064), shift FF +6.7 ps (66 buffers, RSZ-0064), setup
                                            -87.5 ps to +14.8 ps
Routed again, clock held                    6,818 new or resized cells legalised, 32,631 locked; 245
                                            clock nets held, 401 routed again (399 over a new pin,
                                            2 on ports); 0 overflow, 0 violations, 401,430 um, detailed
                                            routing 20 min (hold_routed_route.log)
Partial sign-off, run 20                    clocks pass (port skew met); setup +20.2 ps at SS; hold
                                            -0.6 ps at FF at 1 endpoint (``u_input.stage_slot[1]`` to
                                            ``u_walker.free_slot[1]/SI``); slew 402.7 ps at SS at 4 pins
                                            (``g_clamp[0].u_t_backlog.g_and.g_bit[13].u_cell`` 148 um from
                                            its loads, 29.6 fF of wire) and 5 more up to 323.0 ps
Fix round, func SS / FF hold                +24.5 ps, nothing / -0.6 ps to +10.1 ps, 40 buffers and 1
                                            scan-link buffer (RSZ-0064)
Fix round, shift FF hold                    +8.2 ps to +10.1 ps, 4 buffers
Fix round, func SS setup                    +20.5 ps, nothing; electrical repair 9 buffers in 9 nets
Routed again, every other net held          54 new or resized cells; 39,553 nets held, 3,239 routed
                                            again (87 over a new pin, the rest changed or on ports);
                                            0 overflow, 0 violations, detailed routing 9 min
                                            (fix_routed_route.log)
==========================================  ==========================================================

``signoff run signoff/qdb.toml --only slack,clocks,electrical --out build/signoff/qdb-r20b -j 10`` on run
20b (a partial run, no sign-off):

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
slack        met      setup +21.5 ps at SS (``u_input.stage_slot[0]`` to
                      ``u_scoreboard.u_order.g_entry[37].u_gate.u_icg/ENA``); hold +8.9 ps at FF in shift
                      (``axi_araddr[2]`` to ``u_regs.read_word[0]``), +10.2 ps at FF in func; every item met
clocks       met      port skew 57.0 ps at SS against 58.8 ps (``u_scoreboard.allocated[39]`` at 533.9 ps,
                      mean 477.0 ps), 55.0 ps at TT, 54.4 ps at FF; clock slew 49.4 ps at TT against 60 ps
electrical   met      slew 282.8 ps at SS (``g_clamp[0].u_iso_hold/SE``), capacitance 16.3 fF at FF against
                      23.04 fF
===========  =======  =========================================================================================

Each check failed only on its pending row, which is now removed.

Whole sign-off run of run 20b (``signoff run signoff/qdb.toml -j 7 --record``), stopped after 25 checks:
routing FAIL (5 of 15 items: 24,021 min-area misses on M2, 1,725 on M3, 1,547 on M4, 2,739 corner-spacing
misses on M2 to M6, on held nets such as ``_00000_``) and lvs FAIL (gds/wires: 8 wires or vias of the
database on M2 missing from the GDS); slack, clocks, electrical, gatesim, bench, coverage, equiv, power,
sdc and the other checks that had ended passed. Cause: each session's extraction (``extract_parasitics``)
rewrites every wire that it reads, one path a net with its pins, and drops the router's patches (net
``_00000_``: 11 paths, 15 points, 1 patch as routed; 1 path, 5 points, no patch after a session); the fix
round held those rewritten wires. The run was stopped and nothing recorded.

Run 21
------

``make qdb-final`` with the flow of ``1c7ebd9``: the whole routed step, both rounds. Held nets now keep the
wire that the router wrote, copied from the routed database before the sessions (30,100 wires in the first
round), and the router's patches are special shapes too (first round 1,466 patches of 236 held nets; fix
round 57,180 of 23,874).

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Routed sessions, first round                as run 20
Routed again, clock held                    245 clock nets held, 401 routed again; 0 overflow, 0
                                            violations, 401,435 um, detailed routing 22 min
Fix round, func SS / FF hold                +24.6 ps, nothing / -0.7 ps to +10.4 ps, 41 buffers and 1
                                            scan-link buffer
Fix round, shift FF hold                    +8.1 ps to +10.1 ps, 4 buffers
Fix round, func SS setup                    +22.5 ps, nothing; electrical repair 9 buffers in 9 nets
Routed again, every other net held          39,550 nets held, 3,243 routed again (89 over a new pin);
                                            10 violations left after 64 passes (2 shorts, 7 end-of-line
                                            keep-out, 1 spacing, all on M2), 40 min of detailed routing
                                            (fix_routed_route.log, 5_4_eco_drc.rpt)
==========================================  ==========================================================

``signoff run signoff/qdb.toml --only slack,clocks,electrical,routing,lvs --out build/signoff/qdb-r21 -j 10``
(a partial run, no sign-off):

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
slack        PASS     setup +23.5 ps at SS; hold +8.5 ps at FF in shift, +10.4 ps at FF in func, +22.5 ps at TT
clocks       PASS     port skew 57.2 ps at SS against 58.8 ps; clock slew 49.8 ps at TT against 60 ps
electrical   PASS     slew 288.6 ps at SS against 320 ps
routing      FAIL     118 corner-spacing misses (M2 27, M3 90, M4 1) and 2 shorts on M2 (``_00131_`` to
                      ``_06833_``, ``net5723`` to ``net6744``), between nets that the fix round routed again and
                      held nets; 0 opens; 408,814 um
lvs          FAIL     the same 2 shorts; no open, no wire missing from the GDS
===========  =======  =========================================================================================

The router does not check corner spacing against special wires, and its last 10 violations stayed through all
64 passes. Both items are on the pending list. Next: route the fix round's nets with their held neighbours
as ordinary fixed wires of their own nets, or let the fix round's router rip up the held nets that its
violations name and route those again.

Clock arrivals (``scripts/clock_arrivals.tcl``, runs/qdb-run20b-arrivals.txt, sign-off extraction of the
partial run): tile pins 241.1 to 311.6 ps at SS (early to late), registers 477.2 ps mean.

Tests on copies of the build
----------------------------

- Every clock net held in the first round (646 nets, none routed again), 8 threads: the router's pin access
  crashed on the pins of special nets (``odb::dbITerm::setAccessPoint``, SIGSEGV), so held nets' pins leave
  them while it runs; with the ports' pins off their nets it crashed again
  (``TopLayerBTermHandler::processBTermsAboveTopLayer``), so nets on ports are routed again; disconnecting a
  dont-touch cell's pin stops with ODB-1104, so the flag is lifted and set again. Then: 11 shorts on M2
  between a held clock net and a new cell's pin (``u_picker.g_tile[5].u_sent.g_entry[3].entry_clk`` and
  the output of hold buffer ``hold13877``), unmended through all 64 passes (52 min of detailed routing).
  Each of the 11 clock nets had an M1 or M2 shape over a new cell's pin; 399 clock nets have one, hence
  the rule above.
- Timing of that test against the route stage (project extraction, func SS): tile pins moved by -9.4 to
  +14.4 ps, though every clock wire was the same: the clock nets' capacitance changed with their new
  neighbours (``clknet_0_clk_top`` 8.5 fF to 12.5 fF, ``clknet_3_2_1_clk_top`` 25.4 fF to 20.0 fF). Holding
  the wires keeps the clock's resistance, not its coupling.
- Every signal and clock net held in the first round, on the first round's sessions (24,418 held, 18,320
  routed again, 3,400 of them over a new pin): 0 violations after 20 min of detailed routing. Not timed.

Weaknesses
----------

- Port skew is 57.0 ps against 58.8 ps: 1.8 ps of room.
- The nets on ports are always routed again (the router crashes on a port without a net).
- The first round still routes every signal net again, and its FF sessions end short of their 25 ps margin
  (RSZ-0064); the fix round carries the last few picoseconds.
- Held wires are fixed for the router but not for their neighbours' coupling (test above).
- Special wires hide corner spacing from the router: run 21's fix round left 118 corner-spacing misses and
  2 shorts that only sign-off's routing check and lvs show.
- Run 20b's stamps were written by hand; run 21 ran the routed step whole from committed files.
- No whole sign-off run was made on run 21; its last whole run is run 19b's.
