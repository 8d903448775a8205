Structural checks
=================

Sign-off judges timing, layout and function, but not the power intent, the scan chains, the floorplan
targets or the share of SLVT cells. Four OpenROAD Tcl scripts hold the UPF, the netlists, the layouts and the
flow settings to those targets. Each reads one database in its own ``openroad -exit -no_init`` session with
two threads, prints its counts, and ends with ``PASS`` or ``FAIL`` and the number of misses. A check that
cannot run (a missing database, a UPF line that does not read, a setting that is not found) fails.

==========================  ================================  ===============================================
Target                      Script                            Inputs
==========================  ================================  ===============================================
``make upf-check``          ``scripts/check_upf.tcl``         ``upf/qdb.upf``, the top's database
``make scan-check``         ``scripts/check_scan.tcl``        each level's database
``make floorplan-check``    ``scripts/check_floorplan.tcl``   each level's database, its floorplan database
                                                              and its flow settings
``make vt-check``           ``scripts/check_vt.tcl``          each level's database
``make checks``             ``scripts/checks.mk``             all four on both levels
``make bump-check``         ``scripts/bump_check.py``         the ``[power]`` sources of ``signoff/qdb.toml``
``make check-selftest``     ``scripts/checks.mk``             the bad inputs in ``tests/cases/checks/``
==========================  ================================  ===============================================

The databases are those of the flow, under ``build/LEVEL/results/asap7/LEVEL/base/``. Each check reads the
database of one stage, ``CHECK_STAGE_qdb_tile`` for the tile and ``CHECK_STAGE_qdb`` for the top (``synth``,
``floorplan``, ``place``, ``cts``, ``route`` or ``final``). Both default to ``CHECK_STAGE``, which is
``final``. ``CHECK_LEVELS`` names the levels of the scan, floorplan and SLVT checks (both by default). The
UPF belongs to the top, so ``upf-check`` reads the top alone. A level whose database of that stage is missing
fails with ``FAIL no database`` and the path. ``make signoff`` runs ``make checks`` on the final databases
of both levels. CI runs the checks on the tile's placed database and the top's synthesised netlist, and
leaves out the top's scan and floorplan checks, since it builds no layout of the top.

Each target writes its log and one summary line to ``build/checks/``, named after the target
(``scan-check-qdb.log``, ``scan-check-qdb.summary``). A group target (``scan-check`` and the others) runs
every level even after one has failed, prints the summary lines and fails if one check failed.
``make checks`` also writes them to ``build/checks/summary.txt``. A summary line gives the check, the level,
the database, the verdict and the figures. ``make checks`` on the tile's final database built at ``33bf668``,
with no layout of the top:

.. code-block:: text

   upf qdb 6_final.odb FAIL, no database build/qdb/results/asap7/qdb/base/6_final.odb
   scan qdb_tile 6_final.odb PASS, chains 8 of 8, 846 to 847 flip-flops a chain, scan flip-flops on chains 6775 of 6775, SE pins off scan_en 0
   scan qdb 6_final.odb FAIL, no database build/qdb/results/asap7/qdb/base/6_final.odb
   floorplan qdb_tile 6_final.odb PASS, die 78.030 x 90.990 um, utilisation 57.88% at the floorplan, signal pins on the north edge on M3 or M5 473 of 473, nets with a wire above M6 0 of 23694 routed, MAX_ROUTING_LAYER M6
   floorplan qdb 6_final.odb FAIL, no database build/qdb/results/asap7/qdb/base/6_final.odb
   vt qdb_tile 6_final.odb PASS, SLVT 3.3% of 23529 cells (limit 28%), LVT 22762, SLVT 767, RVT 0
   vt qdb 6_final.odb FAIL, no database build/qdb/results/asap7/qdb/base/6_final.odb

A check that ends without a summary line fails, and so does one that exits 0 without ``PASS`` in it.
``CHECK_DB``, ``CHECK_FLOORPLAN_DB``, ``CHECK_STAGE``, ``CHECK_UPF``, ``CHECK_CONFIG``, ``CHECK_DOC`` and
``CHECK_PIN_ORDER`` give the inputs when a script is called directly.

``make bump-check`` (``scripts/bump_check.py``) holds the bump feed points of the top's drop analysis, the
``[power]`` sources of ``signoff/qdb.toml``, to the bump array. It reads no database and ends with
``BUMP CHECK PASS`` or ``BUMP CHECK FAIL``. A configuration without sources, or a feed point that is not
``[layer, x, y]``, fails.

UPF
---

``upf/qdb.upf`` is written in UPF 2.1. It declares the supply ports and nets ``VDD``, ``VDD_SE`` and ``VSS``,
and the supply sets ``SS_VDD`` and ``SS_VDD_SE``. ``VDD_SE`` is switched by the package regulator, so it has
no switch cell on the die. Its supply set has an ``OFF`` state (simstate ``CORRUPT``), while ``SS_VDD`` has
only ``ON``.

==============  ===========  ===========================================================
Domain          Supply set   Elements
==============  ===========  ===========================================================
PD_VDD          SS_VDD       the scope: the top's logic, both SRAMs and the clamps
PD_VDD_SE       SS_VDD_SE    ``u_tile0`` to ``u_tile7``
==============  ===========  ===========================================================

Isolation is done by the clamps in the RTL, so every strategy names its cells with ``-instance``. Each tile
has two, placed at the parent, controlled by that tile's net ``clamp[t]`` (``iso_tile[t] & ~scan_mode``,
active high), and supplied by ``SS_VDD``.

======================  =====  ======================================  ====================================
Strategy                Clamp  Ports                                   Interface cells
======================  =====  ======================================  ====================================
``ISO_TILE<t>_LOW``     0      every output of tile t but ``t_idle``   AND2 x2, x4, x6, LVT and SLVT
``ISO_TILE<t>_HIGH``    1      ``t_idle`` of tile t                    OR2 x2, x4, x6, LVT and SLVT
======================  =====  ======================================  ====================================

OpenROAD's ``read_upf`` sources the file and defines only a subset of UPF. Read alone, the file stops at
its first line (``invalid command name "upf_version"``). With the supply commands defined, it stops at
``set_isolation -exclude_elements`` (STA-0562). The check therefore defines the supply commands
(``upf_version``, ``create_supply_port``, ``create_supply_net``, ``connect_supply_net``,
``create_supply_set``, ``associate_supply_set``, ``add_power_state``) to record what they declare. It passes
the options of ``set_isolation`` that OpenROAD knows to OpenROAD, and records ``-elements``,
``-exclude_elements``, ``-isolation_supply_set`` and ``-instance``. Domains, strategies and interface cells
are then read back from the database, as OpenROAD stored them.

The check holds the UPF and the netlist to each other:

- The tile domain holds exactly the ``qdb_tile`` instances, eight of them, and the top domain holds the scope.
  Neither domain has a power switch.
- The top domain is on ``VDD`` and ``VSS``, and the tile domain is on ``VDD_SE`` and ``VSS``. Only
  ``VDD_SE`` has an off state.
- Each strategy is at the parent, applies to outputs, has a high-active isolation signal that is a net of
  the netlist, and is supplied by the top domain's supply set.
- Exactly one strategy covers each tile output, and the UPF names exactly one clamp for it, under that
  strategy. Every clamp that the UPF names is on an output that exists in the netlist.
- Each tile output drives exactly one pin, the clamp that the UPF names, and no port.
- The clamp is an AND2 for clamp 0 and an OR2 for clamp 1, and is one of the strategy's interface cells.
- The clamp's other input reaches the isolation signal through buffers and exactly the inverters of the RTL
  (one for an AND2, none for an OR2). Where synthesis has folded the signal's own gate into the enable logic
  (run qdb synth2: an OR2 of ``iso_active``'s inverted output and ``scan_mode``), the check accepts a gate
  whose input cone reads exactly the signal's sources, the ``scan_mode`` port and the ``u_power.iso_active``
  register; the polarity is then left to the isolation simulation.
- No clamp is inside a tile or placed over one, and no clamp serves two outputs.
- Every supply pin is on its domain's supply: ``VDD_SE`` for the tiles' ``VDD``, ``VDD`` for every other
  instance, and ``VSS`` for every ground pin. A database of any stage after synthesis without supply nets
  fails.

Run on the top's floorplan database (run of the top's floorplan, before placement):

.. code-block:: text

   check_upf: domains PD_VDD on VDD (26782 instances), PD_VDD_SE on VDD_SE (8 instances)
   check_upf: tile outputs 2448, clamps AND2 2440, OR2 8
   check_upf: supply pins checked on 3 supply nets, 0 off their domain's supply
   check_upf: PASS

On the synthesised netlist (``CHECK_STAGE_qdb=synth``), which has no supply nets, the same counts are printed
and the supply pins are not checked, which the check notes and the summary line states.

Scan chains
-----------

The check traces each chain of one level, from ``scan_in[k]``, through buffers and inverters, from SI to QN of
each SDFH, to ``scan_out[k]``.

=====  ======  ===============================================================================
Level  Chains  Path
=====  ======  ===============================================================================
tile   8       ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7
top    6       ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 5, entering no tile
top    64      ``scan_in[6+8t+k]`` through its scan gate to ``u_tile<t>/scan_in[k]``, and
               ``u_tile<t>/scan_out[k]`` through its clamp and scan gate to ``scan_out[6+8t+k]``, with
               no flip-flop in the top
=====  ======  ===============================================================================

A scan gate is an AND2 of ``u_scan_in_gate`` or ``u_scan_out_gate`` that the chain enters on its A pin,
with ``scan_mode`` on its B pin through buffers. It fails when a chain is cut, branches, ends on another port,
or enters a tile. It also fails when a
flip-flop is on two chains or on none, when a flip-flop (DFF, ASYNC_DFF) is not a scan flip-flop, when
chain lengths differ by more than 1, or when an SE pin is not driven by ``scan_en`` through buffers and an
even number of inverters. The tile's chains lie in VDD_SE alone. The top's own chains stay out of the tiles,
and each tile's chains pass through the top on buffers and a clamp alone, so no chain crosses between VDD
and VDD_SE.

Run on the tile's placed database at QDEPTH 15:

.. code-block:: text

   check_scan: chain 0 scan_in[0] to scan_out[0]: 847 flip-flops, inverting 1
   ...
   check_scan: chain 7 scan_in[7] to scan_out[7]: 846 flip-flops, inverting 0
   check_scan: scan flip-flops 6775, on chains 6775, chains 8 of 8
   check_scan: PASS

Floorplan targets
-----------------

============================  =====  ==================================================================
Target                        Level  Held
============================  =====  ==================================================================
Utilisation 58%               tile   ``TILE_UTILISATION`` is 0.58, and the cells of the floorplan
                                     database (synthesised, with their scan flip-flops, without taps)
                                     cover 57% to 59% of the core
Pins                          tile   every signal pin on the north edge, on M3 or M5
Layers M1 to M6               tile   ``MAX_ROUTING_LAYER`` is M6; no pin and no wire (routing or grid)
                                     above M6
Outline about 5:1             top    die width over height from 4.5 to 5.5
Tiles in a row                top    eight tiles with one y and one height, channels above 0 and at
                                     most 10 um; margins from the tile row to the west, east and south
                                     die edges at most 10 um
SRAM orientation              top    both SRAMs in the one orientation that the Top floorplan document
                                     states for them
West edge                     top    ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``rst_n``,
                                     ``clk_axi_out``, every ``scan_in``, ``scan_out`` and ``axi_`` port,
                                     found by name among the ports
North edge                    top    every ``rast_``, ``ret_``, ``disp_`` and ``cmpl_`` port, west to east
                                     in the order of the pin order file (``QDB_PIN_ORDER``), which lists
                                     each of them once and no other port; any other signal pin fails
Layers M1 to M7               top    ``MAX_ROUTING_LAYER`` is M7; no signal pin or signal wire above M7
Keep-outs                     top    no row, and once placed no cell, within ``MACRO_ROWS_HALO_X`` by
                                     ``MACRO_ROWS_HALO_Y`` of a tile or an SRAM; before placement the
                                     taps are held to it
============================  =====  ==================================================================

Settings are read from the level's ``config.mk`` and ``floorplan.mk``, the last assignment winning. The pin
order file has one ``group port`` pair a line, with comments after ``#``; any other line fails the check. The
first 40 misses of each kind (outline, west, north, order, input) are printed, and the rest counted. A
database older than the level's floorplan database is of an earlier floorplan, and fails.

Run on the tile at ``TILE_WIDTH`` 78.03 (its final database) and on the top's floorplan database of the 5:1
floorplan:

.. code-block:: text

   check_floorplan: qdb_tile database build/qdb_tile/results/asap7/qdb_tile/base/6_final.odb
   check_floorplan: die 78.030 x 91.260 um
   check_floorplan: utilisation at the floorplan 57.83% (22902 cells, 3909.3 um2 over a core of 6760.0 um2), target 58% +-1
   check_floorplan: signal pins 473, on the north edge on M3 or M5 473
   check_floorplan: MAX_ROUTING_LAYER M6
   check_floorplan: PASS
   check_floorplan: qdb database build/qdb/results/asap7/qdb/base/2_floorplan.odb
   check_floorplan: die 690.174 x 141.210 um
   check_floorplan: outline ratio 4.89:1 (690.174 x 141.210 um), target 4.5 to 5.5
   check_floorplan: 8 tiles in one row, channels 7.938 to 7.938 um, at most 10 um
   check_floorplan: margins west 5.184, east 5.184, south 5.400 um, at most 10 um
   check_floorplan: u_scoreboard.u_sram_issue.u_regfile R0
   check_floorplan: u_scoreboard.u_sram_retire.u_regfile MY
   check_floorplan: pins by edge: north 2740, south 0, west 244, east 0
   check_floorplan: clock, test and AXI pins 244, on the west edge 244
   check_floorplan: wide-interface pins 2740, on the north edge 2740
   check_floorplan: north pins in the order of flow/qdb/pin_order.txt: 2740 of 2740 listed
   check_floorplan: MAX_ROUTING_LAYER M7
   check_floorplan: 27390 cells not placed yet: rows and taps held to the keep-outs, cells not
   check_floorplan: keep-outs of 1.0 x 1.0 um clear around 10 of 10 macros
   check_floorplan: PASS

SLVT share
----------

The specification allows at most 28% of a level's cells to be SLVT (``CHECK_SLVT_MAX_PCT``). The check counts
the standard cells of one database by the flavour in the cell name (``_ASAP7_75t_L``, ``_SL``, ``_R``), with
taps, fillers and decaps left out, and fails when the SLVT share is above the limit or when the database has no
standard cell. The repairs after placement add and resize cells, so the share that counts is the final
database's.

Run on the tile's placed database (``CHECK_STAGE_qdb_tile=place``, as in CI):

.. code-block:: text

   check_vt: cells 23166, LVT 22400, SLVT 766, RVT 0, SLVT share 3.3%, limit 28%
   check_vt: PASS

Bad inputs
----------

``make check-selftest`` runs each check on a bad input and passes only when the check fails with the
message that names the damage. The damaged databases are copies in ``build/checks/selftest/``. The tile's and
the top's databases are those of ``CHECK_STAGE_qdb_tile`` and ``CHECK_STAGE_qdb``.

========  ==========================================  ============================================================
Check     Bad input                                   Expected message
========  ==========================================  ============================================================
UPF       ``upf_output_left_out.sed``: the UPF        ``u_tile0/tc_valid: covered by 0 isolation strategies``
          without ``tc_valid`` among the clamped
          outputs, on the top's database
Supplies  the top's synthesised netlist given as its  ``MISS no supply nets in`` the netlist ``(stage final)``
          final database, so without supply nets
Scan      ``cut_chain.tcl``: the tile's database      ``chain 3: cut after scan_in[3]``
          with SI of chain 3's first flip-flop
          disconnected
Pins      ``pin_south.tcl``: the tile's database      ``pin d_valid[0]: on the south edge``
          with ``d_valid[0]`` moved to the south
          edge
Layers    ``tile_config_m7.mk``: a tile               ``MAX_ROUTING_LAYER M7 in tests/cases/checks/tile_config_m7.mk``
          configuration with MAX_ROUTING_LAYER M7
Wire      ``wire_m7.tcl``: the tile's database with   ``d_valid[0] has a wire on M7, above M6``
          a wire on M7 added to the net of
          ``d_valid[0]``
Stale     copies of the tile's database and of its    ``stale.odb is older than`` the floorplan copy
          floorplan database, the first an hour
          older
West      ``core_clk_north.tcl``: the top's           ``pin core_clk: on the north edge, not on the west edge``
          synthesised database laid out as the
          floorplan states it (die and tile row from
          ``flow/qdb/geometry.tcl``, pins on their
          edges, the north ones in the pin order),
          then ``core_clk`` moved to the north edge
SLVT      ``slvt_over.tcl``: the tile's database      ``is over 28%``
          with cells swapped to their SLVT twins
          until 40% are SLVT
Missing   the UPF, scan, floorplan and SLVT checks    ``FAIL no database`` and the path of ``6_final.odb`` in
          of the top through their make targets on    that folder
          an empty build folder at stage ``final``
Bumps     ``bumps_staggered.toml``: each supply on    ``no 50 um array holds every feed point``
          its own 50 um grid with VSS 21 to 25 um
          beside it in the same row
========  ==========================================  ============================================================

Run in CI's stages (the tile's placed database, the top's synthesised netlist):

.. code-block:: text

   check-selftest: upf: failed as expected: u_tile0/tc_valid: covered by 0 isolation strategies
   check-selftest: supplies: failed as expected: MISS no supply nets in build/qdb/results/asap7/qdb/base/1_synth.odb (stage final)
   check-selftest: scan: failed as expected: chain 3: cut after scan_in[3]
   check-selftest: pins: failed as expected: pin d_valid[0]: on the south edge
   check-selftest: layers: failed as expected: MAX_ROUTING_LAYER M7 in tests/cases/checks/tile_config_m7.mk
   check-selftest: wire: failed as expected: d_valid[0] has a wire on M7, above M6
   check-selftest: stale: failed as expected: build/checks/selftest/stale.odb is older than build/checks/selftest/stale_floorplan.odb
   check-selftest: west: failed as expected: pin core_clk: on the north edge, not on the west edge
   check-selftest: slvt: failed as expected: is over 28%
   check-selftest: missing-upf: failed as expected: FAIL no database build/checks/selftest/empty/qdb/results/asap7/qdb/base/6_final.odb
   check-selftest: missing-scan: failed as expected: FAIL no database build/checks/selftest/empty/qdb/results/asap7/qdb/base/6_final.odb
   check-selftest: missing-floorplan: failed as expected: FAIL no database build/checks/selftest/empty/qdb/results/asap7/qdb/base/6_final.odb
   check-selftest: missing-vt: failed as expected: FAIL no database build/checks/selftest/empty/qdb/results/asap7/qdb/base/6_final.odb
   check-selftest: ir: failed as expected: IR SUM FAIL
   check-selftest: every check failed on its bad input

The bumps case ran in ``make -k check-selftest`` on a build whose tile was only floorplanned, where the scan
and pins cases stopped at ``no placed tile database`` and every other case failed as expected:

.. code-block:: text

   check-selftest: upf: failed as expected: u_tile0/tc_valid: covered by 0 isolation strategies
   check-selftest: layers: failed as expected: MAX_ROUTING_LAYER M7 in tests/cases/checks/tile_config_m7.mk
   check-selftest: west: failed as expected: pin core_clk: on the north edge, not on the west edge
   check-selftest: bumps: failed as expected: no 50 um array holds every feed point
   check-selftest: ir: failed as expected: IR SUM FAIL

Its check's own lines:

.. code-block:: text

   bump_check: VDD_SE at (39.184, 17.000) um and VDD_SE at (664.184, 17.000) um are 25.000 um apart in x, modulo 50 um
   bump_check: nearest feed points of two nets: VDD at (662.184, 110.935) um and VSS at (660.184, 110.935) um, 2.000 um apart
   bump_check: no 50 um array holds every feed point within 8 um of a site in x
   BUMP CHECK FAIL

The west case starts from the synthesised netlist because CI builds the top only to synthesis. On the
netlist of the 5:1 floorplan, and on a copy of its floorplan database (which the case only damages), the check
failed with that miss alone (``FAIL 1 misses``). The floorplan
check also failed on the top's floorplan database of the first full pass (3.96:1, ``core_clk``, ``scan_clk``
and the tiles' scan ports on the north edge), a copy in ``build/fpcheck/``:

.. code-block:: text

   check_floorplan: outline ratio 3.95:1 (610.632 x 154.440 um), target 4.5 to 5.5
   check_floorplan: MISS outline ratio 3.95:1, outside 4.5 to 5.5
   check_floorplan: 8 tiles in one row, channels 7.992 to 7.992 um, at most 10 um
   check_floorplan: margins west 5.184, east 5.184, south 5.400 um, at most 10 um
   check_floorplan: MISS pin core_clk: on the north edge, not on the west edge
   check_floorplan: MISS pin scan_clk: on the north edge, not on the west edge
   check_floorplan: MISS pin scan_in[10]: on the north edge, not on the west edge
   ...
   check_floorplan: pins by edge: north 2870, south 0, west 114, east 0
   check_floorplan: clock, test and AXI pins 244, on the west edge 114
   check_floorplan: wide-interface pins 2740, on the north edge 2740
   check_floorplan: north pins in the order of flow/qdb/pin_order.txt: 2740 of 2740 listed
   check_floorplan: 90 more misses of kind west not printed
   check_floorplan: FAIL 131 misses

With the pin order file of the first pass (the scan groups and clock inputs still listed) and a line of three
words added, it also failed with ``lists scan_in[6], a west-edge pin`` and ``line 2873 not read``; with two
neighbouring lines swapped, with ``pin disp_data[6] at x 7.260 um, not east of disp_data[7]``.

The UPF check also failed on a scratch copy of the top's floorplan database with an extra buffer on
``u_tile2/t_idle`` and one AND2 clamp's enable moved from the inverter to ``clamp``:

.. code-block:: text

   check_upf: MISS u_tile2/t_idle: drives 2 pins and 0 ports, expected one clamp
   check_upf: MISS u_tile3/tc_valid: clamp enable does not reach clamp through 1 inverter(s) and buffers

Bump array
----------

Bumps are at a 50 um pitch (``BUMP_PITCH_UM``), each a 16 um pad (``BUMP_PAD_UM``) fed on the M9 strap of its
net under it (Top floorplan, section Power grid). The check knows neither the die nor the straps. It holds the
feed points to these rules:

- One array of the pitch holds every feed point within half a pad of a site, in x and in y. The check finds
  the array's origin from the feed points themselves.
- A site holds the bump of one net, so the centres of two bumps are at least one pitch apart.
- Neighbouring sites in a row or a column hold different nets.
- A row holds VSS and at most one other net, so no row mixes VDD and VDD_SE.

A feed point is the strap under its pad, not the pad's centre. VSS lands 2 um west of its site and VDD_SE 2 um
east of it, so the middle feed points of two neighbouring bumps in a tile row are 46 um apart while the bumps'
centres are 50 um apart.

Run on the feed points of the floorplan database (``make power-sources``, which runs the check after it):

.. code-block:: text

   bump_check: 42 sites of a 50 um array from (12.184, 25.895) um, columns 14, rows 3, feed points within 8 um of their sites
   bump_check: bumps of VDD: 7
   bump_check: bumps of VDD_SE: 14
   bump_check: bumps of VSS: 21
   BUMP CHECK PASS

On scratch inputs it also failed with ``the site at (13.000, 121.000) um holds bumps of VDD and VSS, less
than 50 um apart``, with ``neighbouring sites at (12.000, 120.000) um and (62.000, 120.000) um both hold
VDD``, with ``the row at y = 120.000 um holds VDD, VDD_SE, VSS`` and, on a configuration without
``[power]``, with ``no [power] sources``.

Not checked
-----------

- The scan check's run shown above is of the tile alone. On the top it was run on a scratch copy of a global
  placement, stitched with the flow's own script (6 chains of 742 and 743 flip-flops, 64 of 64 tile chains
  through the top, PASS), not on the strip floorplan with the tile chains' scan gates.
- Before routing, only the pins and the power grid are held to the top routing layer. On a routed database each
  net's routing is read as well (the tile's routed database built at ``33bf668``: 23,618 nets, none above M6,
  9 s).
- The top's UPF, scan, floorplan and SLVT checks have not run on a final layout of the top.
- The isolation behaviour itself is shown by the four-state simulation, not here.
