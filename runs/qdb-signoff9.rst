qdb sign-off runs on place9
===========================

``signoff`` 1.6d on the routed top of run place9 (``6_final.odb``, ``6_final.gds`` with the tile's final10
layout merged) and the tile views of final10. Three runs, each with its own ``--out``:

- every check but drc, at commit ``820dad9`` (``build/signoff/qdb``);
- drc alone (``build/signoff/qdb-drc``);
- power, ir and levels again, after a whole run of ``qdb_tile`` (``build/signoff/qdb-ir``);
- structure, equiv and rtl again, with the scan insertion and the AXI constant outputs and unread inputs
  listed in ``signoff/qdb.toml`` (``build/signoff/qdb-fix``).

Verdicts
--------

===========  =======  ===========================================================================================
Check        Verdict  Item or figure
===========  =======  ===========================================================================================
lock         PASS
design       PASS
bench        PASS     accept 100%, latency 7 cycles
coverage     PASS
mutants      PASS     six survivors (doc/mutants.rst)
gatesim      FAIL     0 of 24: the tile lane's assertion ``outstanding_in_range`` fails at 1,000 ps from a random or
                      all-ones start, before the top's reset reaches ``tile_rst_n``
size         PASS     27,560 synthesised cells
equiv        PASS     (second run; the first failed on the scan chains, before ``[[inserted]]`` was listed)
rtl          PASS     (second run, 1,680 s; the first failed on the scan chains and SRAM R's address inputs)
structure    PASS     (second run; 8 constant AXI outputs and 12 unread AXI inputs listed with reasons)
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS     0 router violations, 406,460 um of wire
antenna      N/A      ASAP7 has no antenna rules
power        PASS     21.07 mW with no tile power; 35.45 mW in the rerun, each tile at 1.798 mW
ir           FAIL     VSS 2.54% (limit 2.4%), 17.8 mV at SRAM R; VDD 2.12%; VDD_SE 0.13% in the rerun
drc          PASS     3 of 3 items; the deck ran on 199 of the die's 992 windows
lvs          PASS
corners      PASS
parasitics   PASS
slack        FAIL     setup +15.2 ps; hold -145.0 ps at SS, 5 endpoints, ``rst_n`` to ``u_regs.axi_rdata[*]``
clocks       FAIL     port skew 80.8 ps at SS (limit 58.8 ps), 127 of 3,430 port registers; clock slew 178.3 ps at
                      TT (limit 60 ps), 1,553 of 4,593 clock pins
electrical   FAIL     slew on ``scan_en``: 4,981 pins, 249.7 ns at SE pins
sdc          PASS
constrained  PASS
exceptions   PASS
levels       PASS     in the rerun, after the tile's whole run (SIGNOFF PASS at ``820dad9``); FAIL in the first
goals        PASS
===========  =======  ===========================================================================================

Causes
------

- gatesim: the lane assertions of ``qdb_core_lane.sv`` are disabled by the tile's ``rst_n``, which is the top's
  ``tile_rst_n`` register. From a random start that register is 1 until the first edge under the top's reset,
  so the assertions read the random ``outstanding`` count at that edge. The logic is not at fault; the
  assertions' disable condition is.
- slack: the flow's two-corner session saw these five paths at -310.4 ps and its hold repair did not converge
  (RSZ-0064). A hold ECO on the routed database, or repair in a one-corner session, is the next step.
- clocks: gated nets of 17 registers or fewer got no tree (``flow/qdb/clock_tree.tcl`` lists only larger
  ones), so their clock pins see slow slews and late arrivals. Every gated net must be given to the tree
  builder.
- electrical: ``flow/qdb/qdb.sdc`` sets ``scan_en`` by case analysis in the flow as well as at sign-off, so no
  repair ever buffers its 4,952 loads. The tile's SDC sets it only at sign-off, and passes.
- ir: the ground drop peaks at SRAM R, whose M4 supply pins reach the grid through the macro grid's M5 straps.
- levels and the tile power: the first run came before a whole run of ``qdb_tile`` in ``build/signoff/qdb_tile``,
  so it found no run that had judged the tile's GDS and gave the tiles no power. The rerun of power, ir and
  levels (``build/signoff/qdb-ir``) followed the tile's run.
