qdb runs 11 to 15: routed top with hold repaired one corner a session
======================================================================

``make qdb-final NUM_CORES=8`` with the tile of final11 (runs 11 and 12) and final12 (runs 13 to 15). Runs 11 to
14 were stopped; run 15 reached GDS. Changes against place9: ``scan_en`` free in the flow with its own paths
false, the small clock gates as ICGx4 at their registers' middle, the AXI gate moved up the register tree, hold
repaired one corner a session after the tree and after routing (``flow/qdb/eco.tcl``), setup only in the
flow's own repairs, no antenna repair, a finer SRAM grid.

Stopped runs
------------

============  ===================================================================================================
Run           Cause and fix
============  ===================================================================================================
11            ``scan_en`` timed as a data input led the repair: setup -104.6 ps at the tiles' clock gate, hold
              -217.1 ps at ``u_regs.read_word[2]/SE``. Fix: false path from ``scan_en`` in the flow only
              (assertion ``scan_en_static`` in ``qdb.sv``).
12            Stopped at the tree's two-corner hold repair (-212 ps on ``u_regs.axi_rdata[24]``, mixed corners),
              for the tile's clock slew fix (final12), whose views the top needs.
13            The top's synthesis was skipped as "built meanwhile" though the tile views were newer. Fix:
              ``flow/common/stage.sh`` compares the stage's done mark with every prerequisite.
14            SRAM grid with M6 every 1.08 um and M7 every 2.7 um: global routing kept 26 overflowed edges
              beside the SRAM pins, and the incremental route after repair did not end in 20 minutes. Fix: M6
              every 2.7 um, no own M7.
============  ===================================================================================================

Run 15
------

==========================================  ==========================================================
Step                                        Figure (log)
==========================================  ==========================================================
Placement, two corners                      worst setup slack after the tree +1.55 ps (4_1_cts)
Tree                                        348 small gates as ICGx4; AXI gate moved up 2 levels; 1 min 7 s
Hold after the tree, SS session             -89.9 ps to -42.8 ps (``u_scoreboard.u_order.read_ptr[4]/SI``
                                            left, RSZ-0064), 9 buffers
Hold after the tree, FF session             -75.2 ps to +9.8 ps
Global route                                0 overflow, 468,714 um; setup repair 31 s
Detailed route                              0 violations, 1,232 s
Hold after routing, SS session              -38.1 ps to +15.4 ps, 8 buffers, 82 nets changed, routed again
Hold after routing, FF session              -24.8 ps, 3,235 endpoints within 15 ps; stopped after 15 minutes
                                            without progress (odb ``makeNewInstName``)
Fillers after the SS session                not ended after 30 minutes (odb ``dbInst::create``), in that
                                            session and in one of its own; the routed step was then set
                                            off, and ``5_route.odb`` is the route stage's database
==========================================  ==========================================================

``hold_placed.done`` and ``route.done`` were touched by hand
after ``flow/qdb/eco.tcl`` changed only in its routed branch and ``frame.mk`` gained the corner lists, so that
the placed step and the route stage, whose inputs were otherwise the same, did not run again.

Clock arrival at SS on the tree stage's database (placement parasitics): tile pins 294.1 to 342.3 ps, the AXI
gate's clock pin 391.5 ps (moved up two levels), register clock pins 492.6 ps mean (4,943 pins).

Sign-off
--------

``signoff run signoff/qdb.toml --only lock,design,bench,coverage,mutants`` (``build/signoff/qdb-func``) and
every other check in ``build/signoff/qdb`` on the final database of run 15 with the tile of final12.

===========  =======  =========================================================================================
Check        Verdict  Item or figure
===========  =======  =========================================================================================
lock         PASS
design       PASS
bench        PASS     12 runs; accept 100%, latency 7 cycles
coverage     PASS     lines 100% (639), branches 99.6% (281 of 282)
mutants      PASS     28 of 30, 17 of 20 (survivors 22, 29, 106, 107, 108 in doc/mutants.rst)
gatesim      PASS     24 of 24 runs; the run fails only on its stale pending row, now removed
size         PASS     27,570 synthesised cells
equiv        PASS
structure    PASS
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS     0 router violations
power        PASS     37.05 mW, the tiles included
ir           FAIL     VSS 2.64% (18.5 mV at SRAM R); VDD 2.06%; VDD_SE 0.15%
drc          PASS     deck on 199 of 992 windows
lvs          PASS     metal and vias traced to the cells' pins (no ASAP7 deck)
corners      PASS
parasitics   PASS
slack        FAIL     setup +60.2 ps at SS, +219.2 ps at FF; hold -33.2 ps at SS (57 endpoints), -33.9 ps at TT (343), -48.7 ps at FF (592);
                      shift -54.9 ps at SS (105), -47.8 ps at FF (609)
clocks       FAIL     port skew 81.5 ps at SS (29 of 3,430), 69.9 ps at TT, 64.5 ps at FF; clock slew 113.4 ps
                      at TT at 139 of 4,593 pins
electrical   FAIL     slew 1.399 ns at SS at 39 pins behind ``_36369_`` (INVx1 on ``scan_mode``)
sdc          PASS
constrained  PASS
exceptions   PASS
rtl          PASS     2,173 s; compared with scan_en = 0
levels       PASS
goals        ERROR    the bench figures were measured in the other run
===========  =======  =========================================================================================

Worst hold paths::

   hold/func/SS: -0.033157 ns, rast_data[62] to u_input.spare_quad[62]$_SDFFE_PN0P_/D; 57 of 10913 endpoints miss
   hold/func/FF: -0.048694 ns, cmpl_valid[29] to u_tile7/c_valid[1]; 592 of 10913 endpoints miss
   hold/shift/SS: -0.054861 ns, axi_bready to u_regs.axi_bvalid$_SDFFE_PN0P_/D; 105 of 10913 endpoints miss

The misses sit mostly on port inputs, whose minimum delay counts from the register nearest the mean clock
arrival, and on scan links; the placed hold step met 10 ps at SS and FF on placement parasitics, and routing
took more than that margin. Against place9 the clock slew misses fell from 1,553 pins at 178.3 ps to 139 at
113.4 ps, and the ``rst_n`` to ``u_regs.axi_rdata[*]`` paths no longer miss.

Picture: runs/img/qdb-final.png (make qdb-picture STAGE=final; clamps and the band's units by colour).

Not run or open: the routed hold step (above); flat timing, isolation proof, scan shift and reset X check ran
on the final netlists (``runs/sims-*.log``).

Faults of the routed step
-------------------------

Three faults of the routed step as first written, found on this run and on tests of run 16 with the route
stage's database of run 15:

- ``extract_parasitics`` does not annotate the timer, so the routed sessions timed pin loads only:
  ``u_tile7/core_clk`` at 84.1 ps at FF where sign-off's extraction gives 239.1 ps, and +16.0 ps of hold
  slack on ``cmpl_valid[29]`` into tile 7 where sign-off reads -48.7 ps. Fix: the parasitics go through a SPEF
  file, as in the stock final report.
- With no iteration limit, the FF session reached +5.5 ps and then added buffers for 15 minutes without gain at
  ``u_walker.oldest[2]``'s SI pin, short of its margin. Fix: an iteration limit a session.
- Legalisation in the repair's own session, with the old cells locked or not, left filler placement in an
  endless search of odb's instance names (``dbInst::create``), in that session and in a fresh one. Fix:
  repair, legalisation and fillers in sessions of their own; the fillers then took 1 s.

Notes moved from the scripts
----------------------------

- Clock leaves: the tree builder's leaves of 30 to 34 registers spread over up to 205 um and gave the
  113.4 ps of clock slew at TT; the leaf of ``u_scoreboard.u_order.read_ptr[2]``, behind two wire buffers,
  came 81.5 ps after the mean at SS. Fix: leaves cut by span (``flow/qdb/clock_leaves.tcl``).
- Tile trunk: a buffer over four tile pins drove 74 fF over 110 um, and ``u_tile7/core_clk`` came 63 ps after
  it, with 188 ps of slew, at FF. Fix: a buffer over each pair of tile pins and one over each pair of those
  (``flow/qdb/cts.mk``).
- Grid: the SRAMs' current runs 10 to 25 um along M8 to the VSS bump columns at x = 285 and 335 um. With M8
  straps every 10.8 um, VSS dropped 2.64% at SRAM R, about 10 mV of it on M8; with straps every 5.4 um it
  dropped 1.57% (sign-off ir on this run's layout with that grid).
