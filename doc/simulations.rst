Netlist simulations and flat timing
===================================

Sign-off runs the testbench on the RTL and on each level's netlist, but four checks on the netlists of both levels
together belong to the project: the isolation proof, the scan shift through every chain, the reset X check and
timing across the hierarchy. The three simulations are four-state, in Icarus Verilog 13, on gate netlists with the
kit's cell models. Flat timing runs in OpenSTA.

===============  =========================  ====================================================  ==============================
Target           Bench or script            Netlists                                              Passes on
===============  =========================  ====================================================  ==============================
``iso-sim``      tb/iso/                    top and tile, final by default                        ``ISO PASS``
``scan-sim``     tb/scan/                   top and tile after scan stitching, final by default   ``SCAN PASS``
``xprop-sim``    tb/xprop/                  cell models; synthesised pair; final pair             ``CELLS PASS``, ``XPROP PASS``
``flat-timing``  scripts/flat_timing.tcl    top and tile, final by default, with SPEF             no ``VIOLATED`` or ``NO PATH``
===============  =========================  ====================================================  ==============================

Each target runs from the project's root, for example ``make iso-sim``, and writes under ``build/sims/``. The
netlists default to each level's ``6_final.v``. Any netlist of the level may be given instead:

::

   make sim-netlists SIM_TOP_ODB=build/qdb/results/asap7/qdb/base/3_4_place_resized.odb \
                     SIM_TILE_ODB=build/qdb_tile/results/asap7/qdb_tile/base/3_place.odb
   make iso-sim SIM_TOP_NETLIST=build/sims/netlists/qdb.v SIM_TILE_NETLIST=build/sims/netlists/qdb_tile.v

``sim-netlists`` writes each database's netlist with OpenROAD's ``write_verilog``. Other variables:
``SIM_TOP_SYNTH_NETLIST``, ``SIM_TILE_SYNTH_NETLIST`` (the synthesised pair for ``xprop-sim``), ``SIM_TOP_CHAINS``,
``SIM_TILE_CHAINS`` (the stitch records, ``scan_chains.txt`` of each level), ``SIM_TOP_SPEF``, ``SIM_TILE_SPEF``
(folders holding ``SS.spef``, ``TT.spef``, ``FF.spef``) and ``SIM_SEED``.

Cell models
-----------

The kit ships Verilog models of its RVT cells only (suffix ``_R``). ``scripts/sim_cells.tcl`` writes
``build/sims/cells.v`` from them at run time, with each cell renamed for the LVT (``_L``) and SLVT (``_SL``)
flavours of the same function. It makes three changes to the copies:

- each UDP primitive is kept once (every kit file repeats the ones it uses);
- flip-flop outputs get a 20 ps delay, so that a register behind a deeper zero-delay clock branch (a clock gate,
  a tree buffer) samples the old value of a register on a shallower one;
- edge-sensitive ``ifnone`` paths, which Icarus refuses, are removed. No path carries a delay in these runs.

Physical cells (tap, fill, decap) keep empty models under all three names. The register file is
``tb/models/fakeregfile_128x64.v``. The tile in the top's netlist takes its module from the tile's netlist.

``tb/xprop/qdb_cells_tb.sv`` checks the four-state behaviour that the benches rely on, first in ``xprop-sim``: a
flip-flop starts unknown and gives X for X on D; SDFH shifts SI with SE at 1 and gives X for X on SE unless D and
SI agree; the ICG passes no edge at ENA 0, every edge at ENA 1 or SE 1, and gives X while the clock is high at
ENA X; an AND2 clamp at 0 and an OR2 clamp at 1 block an unknown input.

Isolation proof
---------------

``tb/iso/qdb_iso_tb.sv`` runs the sequence of the Interface, section Isolation, on the top's netlist with the
tile's netlist in all eight instances:

1. ``rst_n`` low for 6 edges; STATUS reads 0x3 (isolated and idle).
2. CTRL.iso_req cleared over AXI; traffic of 400 quads (visits of 1 to 16 quads over 24 by 12 regions, a third
   closed by ``last``), cores returning credits 1 to 12 cycles and completions 0 to 30 cycles after dispatch,
   ``ret_ready`` at 75%; the run drains.
3. CTRL.iso_req set; STATUS polled until ``iso_active`` = 1.
4. Every output pin of ``u_tile0`` to ``u_tile7`` forced to X for 400 cycles. Inside the window ``rst_n`` is
   pulsed low for 6 edges, a quad is offered that must not be accepted, and STATUS and BACKLOG0 to 7 are read.
5. Forces released; CTRL.iso_req cleared (tile reset 16 cycles, replay); 400 more quads; the run drains.

Checks: from the forcing on, no top output and no top flip-flop (every flip-flop of module ``qdb``, listed from the
netlist by ``scripts/sim_registers.tcl``) goes from known to X; STATUS is 0x3 and every BACKLOG is 0 while
forced; no quad is accepted while isolated; control outputs are never X after the first reset. Throughout the
run every quad is dispatched exactly once, unchanged, in acceptance order at each core, and every retire is of
the oldest open visit, whose quads have all completed. A data flip-flop that was never written before the window
(and a top ``scan_out`` port behind one) may stay X; the run prints how many there are.

The forces act on the tile's port nets, and reach the top's nets through the port connection. A tile's internal
state is not made unknown: the power-back's tile reset is checked by the traffic after it, not from an X state
(``xprop-sim`` covers that).

Scan shift
----------

``tb/scan/qdb_scan_tb.sv`` holds ``scan_mode`` = 1, ``scan_en`` = 1 and ``core_clk`` at 0, and clocks
``scan_clk`` at 10 ns. All 70 chains shift at once. ``scan_in[0]`` to ``scan_in[5]`` are the top's chains, and
``scan_in[6 + 8t + k]`` is chain k of tile t, which leaves the tile through its clamp to ``scan_out``. In the
strip floorplan's RTL a tile chain also passes the two scan gates at the west edge, which are open while
``scan_mode`` is 1. Lengths and inversions come from the stitch records of both levels. Each chain gets its own
pattern, random for its first 64 bits and sparse after them, so that fewer nets toggle. A chain passes when ``scan_out`` is X for its first L - 1 shifts (every
flip-flop starts unknown) and from shift L on equals the bit shifted in L - 1 shifts earlier, inverted where the
record says so (SDFH has only QN, so a chain of odd length inverts). The run also fails when a level's netlist
holds more or fewer flip-flops than its records list.

Reset X check
-------------

``tb/xprop/qdb_xprop_tb.sv`` starts with every flip-flop, latch and memory word unknown and the clock running,
holds ``rst_n`` low for exactly 4 rising edges (the Interface's minimum), and checks at every edge for 200 cycles
that ``rast_ready``, ``ret_valid``, ``disp_valid``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid`` and ``clk_axi_out`` (at both clock levels) are known. It then clears
CTRL.iso_req, so the tiles are reset by the power-back sequence, and checks the same outputs for 200 more
cycles after the clamps open. It runs on the synthesised pair and on the final pair.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each view, mode and corner (SS, TT, FF; ``func`` and
``shift``):

- flat: the top's netlist linked with the tile's netlist in all eight instances, the top's SPEF and the tile's
  SPEF once for each instance (``read_spef -path u_tileN``), the top's SDC;
- tile: the tile's netlist, SPEF and SDC alone;
- top: the top's netlist with the tile's Liberty view of the corner, the top's SPEF and SDC.

Each session prints ``FLAT VIEW MODE CORNER setup S hold H`` (worst slacks in ps), and the flat view the worst
setup and hold slack of paths into and out of the tiles. A crossing figure is the worst slack at the top's leaf
pins on the boundary nets: the driver of each tile input's net, the loads of each tile output's net. That slack
is the worst of any path through the net, so a net that also feeds the top elsewhere counts those paths too.
(``find_timing_paths -through`` all 3,600 boundary pins took over 18 minutes a view; this takes seconds.)
``make flat-timing`` runs the 18 sessions ``FLAT_JOBS`` (4) at a time. ``build/sims/timing/summary.txt`` gathers the lines;
the flat figures are read against the tile and top figures of the same mode and corner. Until the SPEF of both
levels exists, the script times the netlists as placed: ideal clocks, no wire delay, which its output states.

Results
-------

The final runs used the netlists of run 24b (flow of commit ``5ddcf3e``) and tile final13 (commit
``e999efd``), simulated at commit ``33624eb``, with sign-off's parasitics for flat timing. These netlists
predate the tile chains' scan gates at the west edge and the tile at 78.03 x 90.99 um. No simulation has run
on the netlists of the strip floorplan yet.

==================  ==========================================================  =============================
Target              Result                                                      Log
==================  ==========================================================  =============================
``iso-sim``         ``ISO PASS``; 801 quads accepted and dispatched once each,  ``runs/sims-iso.log``
                    101 retires in visit order, 1,793 cycles
``scan-sim``        ``SCAN PASS``; 70 of 70 chains, 911 shifts, top 4,593 and   ``runs/sims-scan.log``
                    tile 6,775 flip-flops
``xprop-sim``       ``CELLS PASS``; ``XPROP PASS`` on the synthesised and the     ``runs/sims-xprop.log``
                    final pair, 489 edges checked
``flat-timing``     every view met, table below                                 ``runs/sims-flat-timing-final.log``
==================  ==========================================================  =============================

The isolation run printed:

::

   cycle 756: iso_active 1, STATUS 00000003
   cycle 756: 1 of 2210 top output bits and 532 of 4593 top registers not yet written
   cycle 756: tile outputs forced unknown
   cycle 862: rst_n pulsed while forced
   cycle 1217: 400 cycles forced; no top output or register gone unknown (1 and 532 never written)
   cycle 1307: iso_active 0, STATUS 00000000
   801 quads accepted, 801 dispatched once each, 101 retires in visit order, 1793 cycles
   ISO PASS

The output bit that is never written is the end of a top chain on a data flip-flop without reset. The scan
run gave the top's chains lengths of 766, 766, 766, 765, 765 and 765 (the last three inverting), and each
tile seven chains of 847 (inverting) and one of 846, every one first known after exactly its length.

Worst slack in ps of the flat timing, with sign-off's parasitics of both levels:

=====  ======  ===========  ==========  ===========  ==========  ===============  ===============
Mode   Corner  Flat setup   Flat hold   Tile setup   Tile hold   Into tiles s/h   Out of tiles s/h
=====  ======  ===========  ==========  ===========  ==========  ===============  ===============
func   SS      22.9         28.1        0.8          35.2        22.9 / 48.8      138.0 / 42.5
func   TT      165.3        19.9        139.0        19.9        289.6 / 27.7     372.8 / 27.9
func   FF      220.0        8.5         211.3        8.4         370.2 / 13.1     412.5 / 19.4
shift  SS      6231.2       35.2        5796.2       35.2        6606.2 / 57.8    6702.3 / 42.5
shift  TT      6352.5       19.9        5848.2       19.9        6731.5 / 23.9    6761.8 / 27.9
shift  FF      6415.5       3.9         5877.4       8.4         6799.1 / 3.9     6794.1 / 19.4
=====  ======  ===========  ==========  ===========  ==========  ===============  ===============

The top alone with the tile's Liberty gives setup +46.1 ps and hold +38.4 ps at func SS, and hold +17.0 ps
at func FF. The worst flat hold, +3.9 ps at shift FF, is a path from a port into a tile.

Failing runs on bad inputs
--------------------------

Each check was run once on a copy of a netlist with one fault put in by ``sed``, from the range of lines that
starts at the instance's name and ends at its first ``;``:

::

   sed '/INSTANCE /,/;/ s/\.PIN([^)]*)/.PIN(VALUE)/' build/sims/netlists/qdb.v >build/sims/bad/COPY.v
   make iso-sim SIM_TOP_NETLIST=build/sims/bad/COPY.v SIM_TILE_NETLIST=build/sims/netlists/qdb_tile.v

=================  ================================================  ====================================================
Check              Fault                                             Result
=================  ================================================  ====================================================
``iso-sim``        clamp ``g_clamp[5].u_d_data`` bit 70: B tied 1    ``ERROR cycle 757: top output disp_data[1350] has
                                                                     gone unknown``, ``ISO FAIL``, one cycle after the
                                                                     forces
``iso-sim``        clamp ``g_clamp[5].u_d_valid`` bit 1: B tied 1    ``ERROR cycle 10: a control output is unknown``
                                                                     (``disp_valid[21]``, from the unreset tile before
                                                                     the first power-back), ``ISO FAIL``
``iso-sim``        clamp ``g_clamp[5].u_t_backlog`` bit 3: B tied 1  ``ISO PASS``: not detected, see below
``scan-sim``       SI of flop 400 of tile chain 3 tied 0             ``ERROR tile 0 chain 3 (scan_in[9])``: known after
                                                                     449 shifts, length 847, the same in tiles 1 to 7;
                                                                     62 of 70 chains pass, ``SCAN FAIL``
``xprop-sim``      ``u_walker.releasing_valid``: D left open         ``ERROR cycle 8: unknown after reset: ret_valid``,
                                                                     ``XPROP FAIL``
``flat-timing``    the top's synthesised netlist, before repair      ``FLAT flat func SS setup -7394.1``: one INVx1
                                                                     drives the enable of all 2,440 AND2 clamps
=================  ================================================  ====================================================

The flop in the scan row is ``u_cmpl.g_fifo[0].u_fifo.u_behind.g_entry[5].value[7]``. The clamp on
``t_backlog`` is not needed for the top's own state while isolated: the picker holds its B and S
registers in reset while the tiles are off, so an unknown ``t_backlog`` reaches no register. The proof cannot
show that clamp missing. Every clamp's presence is held by the UPF check of Structural checks, section UPF,
which requires exactly one clamp on every tile output pin.

Reset run of the testbench
--------------------------

The testbench's run ``+test=reset`` (``tb/qdb_tb.sv``) tests the Specification, section Resets, on the RTL,
built and run by Verilator as sign-off's bench check runs it. The bench does not reach inside the block, so it
judges each reset by the ports. After every reset it checks:

- no port accepts during the reset: from its second edge ``rast_ready``, ``ret_valid``, ``disp_valid``, the AXI
  readies, ``axi_bvalid`` and ``axi_rvalid`` are 0; ``rast_ready`` stays 0 until the power-back ends; the AXI
  readies stay 0 until the second ``axi_clk`` edge after it; no AXI response comes without an open request;
- registers read their reset values (all of them after five of the resets, COST0, CTRL and a few more after
  the others);
- traffic after it: every quad dispatched once, unchanged, in order at its core, within its credit limit, and
  every retire of the oldest open visit with all its quads completed;
- the tiles' cost tables: BACKLOG0 to 7 add up to the cost of the quads held in the cores by the table in force.

=============================  ==========  =========  ==============================================================
Case                           Reset       Length     Start state and the access in the first cycle after
=============================  ==========  =========  ==============================================================
first reset                    ``rst_n``   4 edges    the simulator's random start (``+verilator+seed+1``),
                                                      ``rast_valid`` held; AXI read of STATUS and write of CREDIT0
mid-traffic, 4 rounds          ``rst_n``   4, 2, 4,   random table, limits and ROP rate (40 to 100%), with a COST
                                           2 edges    write, a drain after ``iso_req`` or a stalled ROP in flight;
                                                      AXI read of STATUS, ``rast_valid`` held, cores running
tile reset under traffic       tile reset  16 edges   ``iso_req`` set while quads flow; at edge B + 12 a credit pulse
                                                      from every core, a COST write (answered after B + 75) and a
                                                      STATUS read (``iso_active`` 1); the quad offered through
                                                      power-back accepted at exactly B + 75
``rst_n`` in power-back        both        2 edges    first ``rst_n`` edge at tile reset edge 1, 6 and 16, and at
                                                      replay edge 1, 28 and 62 (the last); STATUS read
``rst_n`` in a write and read  ``rst_n``   2 edges    tiles on, a COST0 write and a STATUS read started together;
                                                      first ``rst_n`` edge at each of 14 edges, from the edge
                                                      before the transfers to 2 after the write response; reads of
                                                      COST0 and CTRL
=============================  ==========  =========  ==============================================================

Edge B is the second ``core_clk`` edge after the edge at which ``axi_bvalid`` rises for the write that clears
``iso_req`` (Specification, Resets). The mid-traffic rounds take their cases in turn from ``+seed``; with seed 1
(sign-off's) they are the COST write, the drain, the stalled ROP and plain traffic. The run also passed with
seeds 2 to 5, run outside sign-off.

====================================================  ===========  ====================================================
Run                                                   Commit       Result
====================================================  ===========  ====================================================
``signoff run ... --only lock,design,bench``          ``31b1e3e``  PASS; reset run 2.9 s, all 12 runs 24.4 s
(``build/reset-bench``)
``signoff run ... --only lock,design,bench,mutants``  ``31b1e3e``  PASS; mutants 28 of 30, control 17 of 20
(``build/reset-mutants``)
CI steps ``signoff-top`` and ``signoff-tile`` with    ``cbbe738``  PASS at both levels; reset run 10,591 cycles, 1,333
coverage (``build/ci-reset-test``)                                 quads, 59 retires, 2.9 s; all runs 25.4 s; top lines
                                                                   100%, branches 99.6%, mutants 28 of 30 and 17 of
                                                                   20; tile lines and branches 100%, mutants 29 of 30
                                                                   and 18 of 20
Copy of the RTL with a tile reset of 15 edges         ``cbbe738``  reset run FAIL at cycle 4708: rast_ready is 1
(``wake_count == 4'd14``)                                          while the block is isolated (one edge early)
Copy of the RTL whose ``issued`` register has no      ``cbbe738``  reset run FAIL at cycle 5071: axi_bvalid with no
reset (``qdb_regs``)                                               write open; the axi and isolation runs pass
====================================================  ===========  ====================================================

The two copies were built and run by hand outside the repository, with the sign-off's Verilator command.

Not covered by this run: a reset of 1 edge fails only by timing (paths between AXI registers), which a
zero-delay simulation cannot show; the tile reset is always 16 edges, since the power control fixes it; no run
applies ``rst_n`` with ``scan_mode`` at 1; the tiles' internal state is seen only through the ports. The reset
run was not run on the netlists (sign-off's gatesim check, part of a whole sign-off run).

Not covered
-----------

- The isolation proof forces the tile outputs only. The tiles' internal state is not made unknown while
  forced.
- The simulations have no delays, so they prove logic and X behaviour, not timing.
- No simulation and no flat timing has run on the netlists of the strip floorplan, with the tile chains'
  scan gates, yet.
