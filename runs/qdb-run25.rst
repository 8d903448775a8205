qdb run 25: the strip floorplan, clock and test pins on the west edge
=====================================================================

Run 25 builds the top at the strip's outline on tile final14 (``runs/qdb_tile-final14.rst``), from
synthesis, in the existing build folder: ``make qdb-place`` four times (three stops and fixes, below),
then ``make qdb-final``, eight threads a session. Flow of ``83fae72`` for the place stage and of
``6c98ec0`` from the tree stage on; the routed step's fix round was finished by hand at ``53b62cc``
(below).

Changes
-------

- Floorplan: die 690.174 x 141.21 um (4.89:1) from the tile's abstract, channels 7.938 um; 2,740 north
  pins in the pin order file's order, 244 west pins (AXI, ``clk_axi_out``, ``rst_n``, ``scan_mode``,
  ``scan_en``, all 70 scan chains, ``scan_clk``, ``core_clk``); floorplan check PASS.
- RTL ``b88fed1``: tile scan chains gated by ``scan_mode`` at the west pins (Design review, row R3-1).
- ``flow/qdb/west_end.tcl``: the 128 scan gates fenced beside their pins (3.024 um), the clock mux
  beside ``core_clk``.
- ``flow/qdb/clock_tree.tcl``: a BUFx24 beside the mux drives a trunk of BUFx24 at most 90 um apart,
  twice width and spacing, to a buffer at the band's centre, which drives the tiles' gate and the
  registers' root as before (Design review, row R3-2).
- Grid: tile halos of 5 um (``a988f48``).
- Hold sessions: scan links to 10 ps, the rest to the session's margin; routed sessions read their SDC
  after the extracted parasitics (``33014c9``, ``runs/qdb-hold-study.rst``).
- Clock-skew ECO: registers by query, ``QDB_SKEW_LATE`` 50 ps (``0a90040``).

Place stage: three stops
------------------------

=====  ===================================================================  ==============================
Place  Fault                                                                Fix
=====  ===================================================================  ==============================
1      DPL-0008: two scan gates across the edge of a 3.0 um fence           fence of 56 whole sites
       after the detailed placer's improvement                              (``7bf0914``)
2      setup -99.5 ps, ``g_clamp[7].u_iso_hold`` to ``idle``: the           the inverter joins the clamp
       inverter that makes tile 7's OR-clamp enable stood at x = 483 um,    fence (``f82d12c``)
       124 um from its clamp
3      setup -82.5 ps, same path: placement's buffers on the way to the     members move into the fence
       inverter stayed at x = 283 and 404 um                                at once (``4783686``)
4      setup -94.9 ps, same path: the buffers were kept by the clamp        the inverter joins the gate's
       enable script, since they drove the inverter                         net, its buffers go
                                                                            (``83fae72``)
5      setup +7.1 ps, hold +11.2 ps at SS (ideal clocks); 0 overflow at     adopted
       the placed global route (12.88%)
=====  ===================================================================  ==============================

Tree stage: a trial tree on the third placement (scratch folder) put the tiles' gate on the mux's net,
moved up four levels through the trunk by ``post_cts.tcl``, and the registers' mean came at 867.7 ps at
SS; with the trunk excluded from that move and a BUFx24 beside the mux, 694.6 ps (``6c98ec0``).

Stages
------

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Place stage (fifth)             setup +7.1 ps, hold +11.2 ps at SS, ideal clocks; 31,350 cells; SLVT 7.3%;
                                placed global route 0 overflow, 12.88% (``make qdb-report STAGE=place``)
Tree stage                      trunk from x 7.2 to 345.1 um, 3 repeaters, 4 nets at twice width and spacing;
                                register mean 692.1 ps at SS (placement estimate); 153 leaves, 41 cut at 50 um;
                                setup +0.46 ps after the stage's repair (4_1_cts.log)
Hold after the tree             func SS -147.0 to +10.9 ps (143 buffers), func FF -20.5 to -2.8 ps (1,534,
                                RSZ-0064), shift SS -148.4 to +9.9 ps (458), shift FF -26.0 to +0.8 ps (2,040);
                                run 24: 1,371 buffers in all
Route stage                     0 overflow (13.43%, 546,356 um); detailed routing 0 violations (5_2_route.log)
Routed sessions                 func SS -27.7 to +10.2 ps (35 buffers), func FF -32.5 to +10.0 ps (708, of them
                                218 for scan links at 10 ps), shift SS +23.2 ps (none), shift FF +3.2 to
                                +10.0 ps (604); func SS setup +26.2 ps, nothing to repair; 1,347 hold buffers
                                in all, where run 24's sessions added about 6,700
Routed again, clock held        591 clock nets held, 51 routed again over a new pin; 1,396 cells legalised;
                                0 violations, 37 min (hold_routed_route.log)
Fix round                       func SS +11.3 ps, shift FF +10.0 ps, nothing to mend; func FF -6.5 to
                                +10.0 ps (24 buffers); func SS setup -32.2 to +18.5 ps (84 nets), 1
                                repeater on ``scan_out[5]``
Fix round, routed again         40,284 nets held, 396 routed again (185 over a new pin), 70 cells legalised;
                                8 violations left after 56 passes (fix_routed_route.log)
==============================  ================================================================================

Trunk layers: the router put each trunk segment on M4, east-west (81 to 83 um of 84 to 88 um a segment,
``report_wire_length -detailed_route`` on ``5_3_fillcell.odb``), not on M6 as the Design review's row R3-2
asks; the flow's router takes no layer range for single nets, only for all clock nets.

Steps by hand
-------------

The fix round's setup session stopped on ODB-0440 (``port_repeat_5_5`` named twice; the first setup session
had put repeaters on ``scan_out[0]`` to ``scan_out[5]``). With the fix (``53b62cc``) that session and the fix
round's routing were run by hand with the flow's own command lines, and the routed step's stamps were set by
hand so that the stages before it were not built again (a first ``make qdb-final`` after the fix had started
the placed hold step again, and was stopped). The clean stage, the clock-skew ECO and the final stage then ran
from ``make qdb-final``.

Clean stage and clock-skew ECO
------------------------------

==============================  ================================================================================
Step                            Figure (log under build/qdb/logs/asap7/qdb/base)
==============================  ================================================================================
Clean stage, round 0            75 corner-spacing markers, 54 patches; pass 2: 21 markers, 0 patches
                                (corner_routed_0_*.log)
Clean stage, rounds 1 and 2     round 1: 4 markers, 120 nets' wires taken off, 195 nets routed again; 39 then
                                17 corner-spacing markers; round 2: 2 markers, 87 nets (free_routed_*.log);
                                ``5_9_clean.odb`` written
Clock-skew ECO, selection       register mean 674.0 ps at SS; 74 of 4,881 port registers more than 50 ps
                                after it, the latest ``g_clamp[7].u_iso_hold`` at 91.8 ps (moved up one
                                buffer); 73 left, since each shares its clock buffer: the per-slot retire-count
                                registers ``u_scoreboard.g_slot[t].retire_value`` of slots 8, 10, 72, 73, 75,
                                89, 113 and 114, 50.0 to 65.0 ps late behind their slot clock gates
                                (``retire_clk``, 11 loads each) (skew_routed.log)
Clock-skew ECO, routing         routed (skew_routed_route.log); the first corner pass after it stopped reading
                                the design: DRT-0310, net ``_00000_`` with wiring NONE (skew_corner_1.log)
==============================  ================================================================================

Run 25 stops there: there is no final stage, no GDS and no sign-off run at the strip floorplan. Sign-off's
port-skew limit is 58.8 ps at the port registers; the selection above finds 66 registers past it at SS on the
flow's own extraction.

Causes and next steps
---------------------

- Port skew: the small gated nets (348 gates set to ICGx4 at their registers' middle, no tree) and the
  register leaves were balanced as in run 24, but the trunk adds about 200 ps ahead of every register (mean
  674.0 ps against 469.1 ps in run 24b), and the slot clock gates far from the band's centre now come 50 to
  65 ps after the mean. Next: give the late gated nets feeders as ``clock_balance.tcl`` does for register
  leaves, or move those gates up the register tree, before the routed step; the ECO cannot move a register
  that shares its buffer.
- DRT-0310: the skew ECO's routing step left a net without wiring type; the corner pass reads the database
  through the detailed router. Next: find ``_00000_`` in ``5_9_skewed.odb`` and have ``eco_route.tcl`` leave
  every net it touches with a wiring type.
- Hold: the routed sessions added 1,347 buffers, against about 6,700 in run 24 (scan links to 10 ps; the
  other endpoints to 25 ps). The tile inputs' share was not counted on this run.
- Trunk on M4 in place of M6 (above).

Not run
-------

Final stage, GDS, whole sign-off run, netlist simulations, flat timing, clock insertion at SS, TT and FF,
IR drop: none on run 25.
