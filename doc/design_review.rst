Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the Specification or the Interface (or the reason for none), and the test or
run that covers it. Rows DR-1 to DR-11 come from the first review of the plan and rows R2-1 to R2-4 from a
second one. Rows R3-1 to R3-3 come from the review of the plan's second floorplan revision (the 5:1 strip, every
clock and test pin on the west edge), and rows P-n from the project's own work. The state column says what has
been run and is updated with each run record. "bench passes" means that every run of the testbench passed on
the RTL at that commit (``signoff --only design,bench``), the named runs among them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - An XOR-folded slot puts neighbouring regions (0,2) and (1,0) in one slot, so a row-by-row walk stalls the
       input until the first region is released (about 88% accept rate).
     - high
     - Slot taken from region bits so that neighbours differ; superseded by R2-3.
     - bench ``region_rows``, ``workload``
     - bench passes (commit dfc6bcc)
   * - DR-2
     - Every quad read SRAM I, and the walker and merge also needed both SRAMs, so at full rate no region is
       released or each release costs an input cycle.
     - high
     - SRAM I read only on a change of region; SRAM R read bypassed for the same slot; walker uses free read
       cycles; per-slot state in flip-flops. Port-use table in the Specification.
     - bench ``workload``, ``region_stress`` (short visits)
     - bench passes (commit dfc6bcc)
   * - DR-3
     - The 16-outstanding limit was checked at the pick, so 22 quads could be outstanding against a 16-entry
       completion FIFO, and a completion is lost.
     - high
     - Outstanding counted from dispatch until the record is taken by the top; the dispatch register holds at 16.
     - bench ``backpressure`` (limit 16, slow merge), tile assertion on FIFO overflow
     - bench passes (commit dfc6bcc)
   * - DR-4
     - A draw that ends mid-visit, or ``iso_req`` set mid-visit, leaves the visit open for good.
     - high
     - A visit also closes when the admit stage is empty.
     - bench ``region_stress`` (pause mid-visit), ``isolation``
     - bench passes (commit dfc6bcc)
   * - DR-5
     - A quad joins visit A while A's retire waits on ``ret_ready``; A is retired with a quad still in a core.
     - high
     - Slot state RELEASING from the walker's decision until the retire transfer; a quad of A then waits.
     - bench ``backpressure``
     - bench passes (commit dfc6bcc)
   * - DR-6
     - A reset while VDD_SE is off opens the clamps on dead tiles.
     - high
     - ``iso_req`` and ``iso_active`` reset to 1.
     - bench ``reset``, ``isolation``; four-state isolation simulation
     - bench passes (commit dfc6bcc)
   * - DR-7
     - ``rast_ready`` high during reset loses a quad.
     - medium
     - ``rast_ready`` and the AXI readies come from registers that are 0 in reset.
     - bench ``reset``
     - bench passes (commit dfc6bcc)
   * - DR-8
     - A COST write under traffic leaves the backlog wrong for good.
     - medium
     - Each queue entry carries the cost taken at the pick.
     - bench ``axi`` (BACKLOG back to 0)
     - bench passes (commit dfc6bcc)
   * - DR-9
     - The AXI master cannot know the phase of the internal axi_clk.
     - medium
     - axi_clk forwarded on ``clk_axi_out``; AXI delays given against it.
     - sign-off timing of the AXI ports, mode func
     - slack check passes in func and shift (run 24b, SIGNOFF PASS)
   * - DR-10
     - 2.4% IR drop in each level allows 6% on VDD_SE at 1.25 times the power.
     - medium
     - Tile 0.6% and top 1.8% at 1 times; a project check holds the sum to 2.4%.
     - ir of both levels and the project's sum
     - VDD_SE 0.408% in the tile (final13) plus 0.146% in the top (run 24b), 0.554% against 2.4%
       (``make ir-sum``, IR SUM PASS), with the top fed by a separate 50 um grid of feed points for each
       rail; not yet run on the bump array (Top floorplan, section Power grid)
   * - DR-11
     - An unbalanced clock path to the far tiles eats the 590 ps dispatch output budget.
     - medium
     - The top's tree balances the tile clock pins by the tiles' own insertion, and the tile port registers
       sit at the north edge. The first plan also capped insertion at 350 ps at SS. The second floorplan
       revision withdraws the cap, since the port budgets count from the mean arrival and need balance, not
       insertion. Insertion from the ``core_clk`` pin is measured per corner on the routed top.
     - flat timing of both levels; clock check of the top
     - flat timing met in all 18 views and the clocks check passed (run 24b); insertion per corner on the
       routed top of the strip floorplan, see its run record
   * - R2-1
     - Visits A then B of one quad each: B completes while the walker waits on A, so B's retire count is never
       seen again and the retire stream hangs.
     - high
     - Low 11 bits of each slot's retire count kept in flip-flops, cleared at open, set by the merge; the walker
       compares them at any time.
     - bench ``order``
     - bench passes (commit dfc6bcc)
   * - R2-2
     - Regions A, B, A, C: the order link written into B at its close is lost when A rejoins, so C is never
       released.
     - high
     - Order links replaced by a 128-entry FIFO of slot numbers, pushed at open, popped at release; a rejoin does
       not push.
     - bench ``order``
     - bench passes (commit dfc6bcc)
   * - R2-3
     - A row of 4x4-rate regions reuses a slot every 16 regions (256 cycles), below a 400-cycle core round
       trip: about 60% accept rate.
     - high
     - Regions of a row in distinct slots; superseded by P-3.
     - bench ``region_rows`` (4x4, 400-cycle cores)
     - bench passes (commit dfc6bcc)
   * - R2-4
     - After ``rst_n`` in mid-traffic, an old completion from a core that kept its quad releases a new visit of
       the same region early.
     - high
     - The block has no record of quads from before the reset. The Interface requires software to keep
       ``iso_req`` set until every core has been reset or has returned every old completion and credit.
     - bench ``reset`` (cores run through the reset)
     - bench passes (commit dfc6bcc)
   * - R3-1
     - Tile 7's scan pins lie 607 to 730 um from the west edge. In func the catch-all port budget leaves about
       788 ps for the tile's own path, the clamp and the wire, and the first full layout missed it on these nets
       (run place3: setup -229.2 ps on ``scan_out[58]`` after a trial repair, 540 um of wire). Gating
       ``scan_out`` alone leaves the 64 ``scan_in`` nets, as long, into the first flip-flops' SI pins.
     - high
     - Each tile chain is gated with ``scan_mode`` at the west end in both directions: an AND beside each
       ``scan_in`` pin before the long net and one beside each ``scan_out`` pin after it (``qdb_scan_gate``).
       In func both nets are constant and untimed; in shift they pass at 10 ns.
     - sign-off timing of the scan ports in func and shift; scan shift simulation through all 70 chains on the
       final netlists
     - to be run at the new floorplan
   * - R3-2
     - The trunk of the top's clock tree ran east along the band on M7, which runs north-south in ASAP7; 640 um
       of trunk against the layer's direction cannot be routed there.
     - high
     - Trunk on M6 (east-west) at double width and spacing, M7 only for the drops to the tile pins. Whether a
       trunk balanced at one corner keeps port skew within the limit at FF, and the clock slew at SS, are
       measured at every corner.
     - sign-off's clocks check (clock slew, port skew) at SS, TT and FF on the routed top; clock insertion
       per corner
     - run 25: the router put every trunk segment on M4, also east-west, not on M6 (the flow's router
       takes no layer range for single nets); port skew open, 74 port registers more than 50 ps after the
       mean at SS on the flow's extraction; the clocks check was not run (runs/qdb-run25.rst)
   * - R3-3
     - At 78 um wide, a tile 87 um tall has a core of 75.95 x 84.95 = 6,451 um2, so 3,910 um2 of cells start at
       60.6% instead of 58%.
     - medium
     - Tile die about 78 x 91 um (core about 6,750 um2, 57.9% at the start), under the tile's limit of
       7,200 um2; the block's height of about 141 um follows from it.
     - the floorplan check's utilisation at placement start; the ``die_area_um2`` goals at both levels
     - floorplan check at ``TILE_WIDTH`` 78.03: tile die 78.03 x 91.26 um, 57.83% at the floorplan (22,902
       cells, 3,909.3 um2 over 6,760.0 um2), PASS on its final database; top floorplan 690.174 x 141.21 um,
       4.89:1, PASS; tile ``die_area_um2`` goal met in final14 (7,121.0 against 7,200 um2), the top's to be
       run at the new floorplan
   * - P-1
     - Initialising SRAM R when a visit opens takes the write port from the merge once a visit; with visits of
       two quads and records of one quad the merge then falls behind and the input stalls.
     - medium
     - No write at open: a per-slot fresh bit makes the merge take the old word as a count of 0. The first
       completion of a visit is not checked against the visit's region (Interface, Ordering).
     - bench ``axi`` (ERR_REGION), ``workload``
     - bench passes (commit dfc6bcc)
   * - P-2
     - With the plan's join rule, ``last`` has no effect, because the next quad of the same region rejoins the
       visit it closed.
     - low
     - A visit closed by ``last`` (or at 65,535 quads) is sealed: a later quad of its region waits for its
       release and opens a new visit.
     - bench ``region_stress``
     - bench passes (commit dfc6bcc)
   * - P-3
     - The slot {rx[6:4] ^ ry[2:0], rx[3:0] ^ ry[6:3]} keeps a row of 128 regions in distinct slots but not a raster
       walk over a rectangle: (x, y) and (x - 112, y + 1) share a slot and are adjacent in a walk 113 wide. A walk
       32 wide over rows 8 to 11 at 4x4, completions 401 cycles after dispatch, puts (16 + a, 8) and (a, 9) in one
       slot 16 visits apart: 2,048 quads in 2,396 cycles (85.5%). Visits of two quads, completions after 42
       cycles: 83.7% on rows of 32, 95.3% on rows of 64 and on two rows of 128, 90.9% on rows of 16 from rx 0x3b.
     - high
     - slot = {ry[0], (rx + 47 ry[6:1]) mod 64}: two regions of one slot are at least 44 visits apart in every
       raster walk over a rectangle, the most that any mapping linear in the region gives; no mapping gives more
       than 64. The Specification derives the release limit T <= 43 q - 13, and the Interface's Throughput
       paragraph names the walks and the core round trips for which one quad a cycle holds.
     - bench ``region_rows`` (ten walks, two of them at the release limit); model tests of the mapping,
       ``model/slot_walks.py``
     - bench passes (commit of this row); 8 of the 10 walks miss on the XOR fold
   * - P-4
     - Each tile's isolation flop drives its clamps, the clamped ``t_idle`` feeds ``idle``, and ``idle`` feeds the
       next value of the isolation flops: one cycle over 540 um for ``u_tile7`` (placed setup slack -324.7 ps after a
       trial repair, run place5). Registering ``idle`` alone lets a quad taken in the snapshot's cycle through:
       ``rast_ready`` is registered, so one quad can be taken as DRAIN begins, and the block isolated with it
       in the input stage (bench ``isolation``: "iso_active rose while quads were still in flight").
     - high
     - ``idle`` is a register loaded each cycle with every unit's empty flag, the clamped tile reports and no
       ``rast_`` handshake in that cycle; DRAIN ends one cycle later (Specification, power control).
     - bench ``isolation``
     - bench passes (commit of this row)
   * - P-5
     - The tile's Liberty from ``write_timing_model`` gives its inputs scalar setup and hold values taken at an
       ideal input slew, and no slew limit. In run 18, 414 tile inputs were over 320 ps at SS (``u_tile7/tq_data[7]``
       831.6 ps), and flat timing missed setup into the tiles by 123.0 ps where the hierarchical timing met.
     - high
     - The top's SDC bounds the slew at 320 ps on every pin (``set_max_transition``), the tiles' inputs
       included. The views still ignore input slew up to 320 ps, so flat timing is kept beside sign-off.
     - flat timing of both levels (``make flat-timing``); sign-off's electrical check of the top
     - flat and hierarchical timing agree from run 19b; run 24b: 18 views met, worst flat setup +22.9 ps at
       func SS, worst flat hold +3.9 ps at shift FF
   * - P-6
     - The routed sessions repair hold and setup against the route stage's clock wires, and the top was then
       routed again with the clock among every other net. With the same tree, the path to
       ``u_scoreboard.allocated[39]`` came 32.4 ps later at SS in run 19b than in run 19; port skew rose to
       74.7 ps against 58.8 ps, with setup -18.4 ps at SS and hold -24.3 ps at FF.
     - high
     - The clock's nets keep their wires when the top is routed again after the routed sessions (held as
       special wires while the router runs, ``flow/qdb/eco_route.tcl``), and a fix round at a 10 ps hold margin
       is routed with every other net held. Held wires keep their resistance, not their coupling to new
       neighbours (a test on a copy of run 20's build, every clock wire the same: tile pins moved -9.4 to
       +14.4 ps).
     - sign-off's clocks and slack checks on the routed top
     - port skew 57.2 ps at SS (run 21, partial run); 39.0 ps at func SS in run 24b's whole sign-off run
   * - P-7
     - A wire buffer of the tree builder (``wire7197``) on leaf ``clkbuf_leaf_55_clk_top_regs`` made the leaf
       look like an upper level, so the leaf cut left it whole: its BUFx12 stayed at x 177 um while its 20
       registers sat at x 218 to 273 um, and clock slew reached 119.3 ps at TT against 60 ps (run 23).
     - high
     - ``flow/qdb/clock_leaves.tcl`` takes the wire buffers (``wire*``, ``max_length*``) out of each register
       leaf and puts their loads back on it before the leaf is cut by span; dummy loads go from leaves that are
       cut or lose wire buffers.
     - sign-off's clocks check (clock slew) on the routed top
     - clock slew 44.4 ps at TT (runs 24 and 24b, whole sign-off runs)
   * - P-8
     - Nets on ports were routed again in every clean round and left new M4 corner-spacing misses against held
       nets (run 23: 4, 2 and 2, two of them left at sign-off); held with their ports on special nets, they
       stopped the router with DRT-0222 (port not visited by any guide, run 23).
     - medium
     - Nets on ports are held like other nets, and their ports move to nets of their own without a wire while
       the router runs (``flow/qdb/eco_route.tcl``).
     - sign-off's routing check on the routed top
     - routing passes (runs 24 and 24b, whole sign-off runs)
   * - P-9
     - One register, ``g_clamp[7].u_iso_hold``, came 60.4 ps after the mean at func SS against 58.8 ps,
       behind a clock buffer that drove it alone (run 24).
     - medium
     - Clock-skew ECO stage after the clean stage (``flow/qdb/eco_skew.tcl``). It finds the port registers by
       query, and each one whose clock comes more than ``QDB_SKEW_LATE`` (50 ps) after the registers' mean at
       SS in func, on the database's own extraction, moves to its buffer's input net where that buffer drives
       it alone, and the buffer goes. On run 24b's cleaned top the query picks ``g_clamp[7].u_iso_hold`` alone.
     - sign-off's clocks check on the routed top
     - port skew 39.0 ps at func SS, 40.7 ps at FF (run 24b, SIGNOFF PASS)
   * - P-10
     - Each routed session's extraction rewrites every wire that it reads and drops the router's patches; held
       in the fix round, those wires gave 24,021 min-area misses on M2 and 2,739 corner-spacing misses, and 8
       M2 wires missing from the GDS (run 20b).
     - high
     - Held nets keep the wire that the router wrote, copied from the routed database before the sessions, and
       the router's patches are held as special shapes too.
     - sign-off's routing and lvs checks on the routed top
     - min-area misses gone in run 21 (118 corner-spacing misses and 2 shorts left, mended by the clean stage
       in run 22); routing and lvs pass in run 24b
   * - P-11
     - The SRAMs turned by R90 to fit a band of 30.24 um put every pin on one M4 track along their south edge,
       and the router found no access point for them (DRT-0073 in the route stage of run place7, every turned
       orientation).
     - medium
     - The SRAMs stand upright (R0 and MY) in a band of 44.55 um with a routing channel under them. With no room
       under them (band of 36.45 um, run place8) global routing overflowed on 1,040 edges.
     - the floorplan check's SRAM orientation; sign-off's routing check on the routed top
     - routing passes with upright SRAMs (run 24b); the band sets the block's height (R3-3)
   * - P-12
     - ``rst_n`` ran from its west pin 221 um east to the reset inverter and 172 um back west to the isolation
       logic before it crossed the band to tile 7's clamp hold register: setup -48.5 ps at SS after routing (run
       25, the flow's extraction), where placement had met it on its estimate.
     - high
     - Skew stage: a failing input-port path that reaches its first gate through a shared buffer and inverter
       tree gets a private copy of that tree's function beside the gate, driven by the port's input buffer
       (``flow/qdb/port_paths.tcl``).
     - sign-off's slack check on the routed top
     - run 25's cleaned database with the copy, routed again: worst setup +32.75 ps at SS func on the flow's
       extraction; sign-off's slack check passes in every mode and corner on trial 3 (runs/qdb-run26.rst)
   * - P-13
     - Port registers 50 to 92 ps after the registers' mean at SS on the strip's tree (run 25: tile 7's clamp
       hold register alone behind two feeders, eight slot retire gates behind shared leaves). Moved up onto
       shared nets of the tree, they slowed its other registers: 575 port registers over 50 ps after routing,
       up to 161.8 ps.
     - high
     - The clock-skew ECO moves units (a register behind a buffer, or the clock gate a register sits behind) by
       clock net, only where every load of the net moves, so that the net's buffer goes and no net of the tree
       gains a branch; up to three BUFx12 steps set the level's delay (``flow/qdb/port_skew.tcl``). Hold and
       setup sessions follow, then routing with every other net held.
     - sign-off's clocks check (port skew) at SS, TT and FF on the routed top
     - on run 25's cleaned database: port registers -52.3 to +52.2 ps about the mean at SS after routing (flow's
       extraction); sign-off's clocks check passes, 13 of 13, on trial 3 (runs/qdb-run26.rst)
   * - P-14
     - The skew ECO's routing took the extracted database as the base for its held wires, whose copies came out
       empty: every held net lost its shapes, and the next patch pass stopped on DRT-0310 (run 25).
     - medium
     - The base is the cleaned database that no extraction has read; ``eco_route.tcl`` stops when held nets
       carry no shape.
     - the skew stage's routing and patch passes
     - 0 router violations and the patch pass reads the result (run 25's database, runs/qdb-run26.rst)
   * - P-15
     - The tile chains' ``scan_mode`` gates at the west pins drove their 64 ``scan_out`` ports with no buffer
       (sign-off's port_buffers); a buffer put on the port's side with the port moved to a new net left the old
       net named like the port, which the Verilog netlist reads as the port: 72 loops and fighting drivers.
     - medium
     - Skew stage: an output port driven by logic other than a buffer or tie cell gets a buffer beside its pin;
       the port keeps its net and the driver moves to a new one (``flow/qdb/port_paths.tcl``).
     - sign-off's electrical (port_buffers), structure and equiv checks on the routed top
     - structure, equiv and electrical pass on run 25's layout with the corrected buffers (trial 3,
       runs/qdb-run26.rst)
   * - P-16
     - The tile rebuilt on an empty build missed hold at FF by 0.9 ps (eight threads) and 0.8 ps (six threads),
       where final14 had +8.4 ps: runs part in detailed placement whatever the thread count, and the tile's last
       hold repair aims at 10 ps on the router's estimate.
     - high
     - A hold session at FF on the routed, extracted tile to 10 ps (``flow/qdb_tile/eco_hold.tcl``), then the
       tile routed again in full (``flow/qdb_tile/reroute.tcl``): with every other net held, the routing left 7
       violations after 13 passes.
     - sign-off's slack check on the tile
     - on final15 in a scratch copy: -0.8 to +10.0 ps on the flow's extraction, +1.3 ps after the routing, and
       SIGNOFF PASS, 27 passed (runs/qdb_tile-final15.rst); built by make from an empty build with the stage
       (final16, scratch checkout): hold +7.7 ps at FF, SIGNOFF PASS, 27 passed (runs/qdb_tile-final16.rst)
   * - P-17
     - The west trunk's nets at twice the minimum width break the kit's M4.W.3 and M5.W.3 rules (no width at an
       even multiple of the minimum): 4 and 8 markers in sign-off's drc check on run 25's layout with the skew
       stage (210 of 1,050 windows), at x 238 to 345 um along the trunk.
     - high
     - The trunk's rule takes three times the width (72 nm on M4 and M5, an odd multiple, under the 480 nm
       maximum) and twice the spacing (``flow/qdb/clock_tree.tcl``, commit ``ee21ccd``).
     - sign-off's drc check on the routed top
     - sign-off's drc check on run 27 (trunk at three times the width): PASS, no M4.W.3 or M5.W.3 marker
       (runs/qdb-run27.rst)
   * - P-18
     - Sign-off's rtl check fails on the final netlists of run 25's layout (976 of 3,418 registers' next states
       differ or are unmatched, 33 SRAM inputs) and on run 26's (1,364 of 3,808) and its synthesised netlist
       (1,262 of 3,698), where equiv (final against synthesised) and gatesim pass. Cause: synthesis turns the
       register arrays ``u_merge.head_record``, ``u_merge.taken_count`` and ``u_picker.predicted`` into memories
       and merges their write ports into wider words, which name the registers; the grouping of
       ``u_picker.predicted`` went from 2 words of 64 bits (run 24b) to 8 of 16 with the scan gates of
       ``b88fed1``, while the others stayed at 2 words. The check's logs show two readings of the RTL, one
       with the RTL's names (8 words each) and one with merged words (2 each): the mixed netlist matches
       neither, and every register fed by an unmatched one fails.
     - high
     - The top's synthesis maps register arrays to registers before its memory passes
       (``flow/qdb/canonicalize.tcl``, commit ``544ccdf``): each register keeps the RTL's name.
     - sign-off's rtl check
     - on the synthesised netlist of ``544ccdf``: PASS, 6 of 6, 60 s (runs/qdb-run27.rst); in run 28's whole
       sign-off run, the first layout built with it: PASS, 6 of 6 (runs/qdb-run28.rst)
   * - P-19
     - ``rst_n`` reaches the far tiles' clamp hold registers (``g_clamp[7].u_iso_hold`` at x 607 um) through
       the reset logic at the west end and a chain of repeaters along the band, under the ports' 30% input
       budget. Run 26 met it by 57.7 ps after the clean stage; run 27 missed it by 113.6 ps (SS, flow
       extraction): the reference register's clock 30 ps later (759.2 ps against 729.1 ps), the capture
       clock 36 ps earlier (664.0 ps against 700.3 ps), the data path 99 ps longer (755.5 ps against 656.7 ps;
       repeaters 105 to 120 um apart with slews up to 190 ps, against about 80 um). The routed setup sessions
       reached -82.8 ps and, after routing, -102.1 ps; sign-off: -97.8 ps, 7 endpoints. Run 28: on its cleaned
       database ``rst_n`` ran from its pin at x 8 um east to the reset inverter at x 205 um and back to the
       clamp logic at x 62 um (-3.0 ps to ``g_clamp[6].u_iso_hold``); the skew stage's private copy removed the
       detour, and sign-off missed setup by 10.7 ps on ``rst_n`` to the retire gate
       ``u_scoreboard.g_slot[19].u_retire_gate.u_icg/ENA``, 9 endpoints: a clock-gating check whose clock
       stands 122.9 ps before the reference register's, behind a 74-load ``rst_n`` net (runs/qdb-run28.rst,
       worst setup path). The skew stage read its slacks on an
       extraction from before the copy (port_skew.tcl: 272.5 ps on the path whose copy's nets, estimated, left
       235.4 ps).
     - high
       Run 31: sign-off -63.1 ps at SS on ``rst_n`` to ``g_clamp[7].u_iso_hold/D``: from the input buffer at x
       65.7 um east to the reset tree's inverter at x 221.2 um, back west to the iso_next gates at x 55.4 um,
       then six repeaters to tile 7; the capture clock 61 ps before the reference register's.
     - high
     - Skew stage: parasitics read again after each script that changes nets; a register short of setup on an
       input-port path takes up to three step buffers on its clock, within the port-skew limit and its own
       launch and hold slack (``flow/qdb/port_delay.tcl``, commit ``215a3b7``). Placement: the iso_next gates
       take ``rst_n`` from its input buffer's net, through an inverter of their own beside the gate where the
       tree gave the inverse (``flow/qdb/reset_path.tcl``, commit ``c384321``).
     - sign-off's slack check on the routed top
     - open: on run 31's placed database (flow estimate, SS, ideal clocks) the path goes from +3.4 to +226.9 ps
       with the placement fix (commit ``c384321``); run 32 is the first layout with it
   * - P-20
     - The skew stage's port-register moves hung units straight on the net above, or through a step buffer
       beside the unit, so the net above gained a long wire. Run 28: ``g_clamp[7].u_iso_hold``, hung 150 um from
       ``clkbuf_leaf_75_clk_top``, read 135.2 ps of clock slew at TT (limit 60 ps); the retire gates under
       ``clknet_3_5_0_clk_top``, where the units of ``clknet_feeder_7`` were hung through a step buffer beside
       them, came 20 to 29 ps later than on the cleaned database, and sign-off read a port skew of 77.7 ps
       (limit 58.8 ps) with 434 of 3,427 port registers over, 404 of them retire registers.
     - high
     - First (``200c9e1``) a unit farther than 20 um from the new net's driver took a step buffer beside that
       driver; then (``flow/qdb/port_skew.tcl``, commit ``155670e``) no move to a net whose driver stands
       over 20 um from the unit, since the saving leaves the wire between them out.
     - sign-off's clocks check on the routed top
     - open: with the step-buffer rule, on run 28's cleaned database the moves left 1 port register over 50 ps,
       latest 74.3 ps; in the empty build at ``198de9b`` the moved registers came later (``g_clamp[7].u_iso_hold``
       51.6 to 80.5 ps after the mean, flow estimate). With no far move, that build's cleaned database keeps
       its latest port register at 65.7 ps (``u_input`` registers behind a clock-slew buffer, 54 ps before the
       buffer): the clock-slew buffers and the port-skew limit still conflict (scratch runs). Since ``342dfc1``
       the clock-slew repair (``flow/qdb/clock_slew.tcl``) copies a buffer-driven leaf's buffer (BUFx12 at
       least) onto the leaf buffer's input net for the slow pins, in place of a buffer stage: on the tile's tree
       database (placement estimate, threshold 25 ps) 377 pins moved by -8.6 ps on average, where the buffer
       stage delayed its pins by 16.0 ps; first top layout with it: run 31
   * - P-21
     - The clock-balance feeders stood at their groups' centres and were fed over up to 160 um by the source
       net's buffer: in run 28's tree stage ``clkbuf_feeder_11`` (over ``g_clamp[7].u_iso_hold``) came 77 to 92
       ps later than the rounds expected, and the feeders' registers ended -23.0 to +112.5 ps from the mean.
     - high
     - A feeder stands beside its source's driver and drives the wire to its group; sources up to three reaches
       (240 um) off are taken (``flow/qdb/clock_balance.tcl``, commit ``200c9e1``).
     - the tree stage's balance rounds; sign-off's clocks check on the routed top
     - open: the tree stage on run 28's placement (scratch run) ends with the feeders' registers -13.6 to +58.9
       ps from the mean; ``clkbuf_feeder_11`` still 55.4 ps off the rounds' expectation. In run 29, the first
       layout with it, sign-off read 466.0 ps of slew at the inputs of clock leaves behind such feeders and
       registers up to 97.6 ps before the mean: the fix as made fails and was taken back (runs/qdb-run29.rst,
       commit ``07638dd``)
   * - P-22
     - Slew misses left after the routed setup sessions: run 28's sign-off read 396.6 ps at ``place7491/A`` (a
       ``scan_in[48]`` net, 161 um from its BUFx12f driver) and 332.6 ps at ``wire7687/A`` (the ``scan_en`` net
       to the clamp hold registers' SE pins), limit 320 ps; the skew stage's fix session's repair_design found
       4 slew violations and inserted no buffer, and the sessions held ``scan_en`` at 0 by case analysis.
     - medium
     - The routed setup session lifts ``scan_en``'s case analysis during repair_design, then puts a buffer
       halfway from the driver on nets still over 290 ps (``flow/qdb/eco.tcl``, commit ``200c9e1``).
     - sign-off's electrical check on the routed top
     - open: on run 28's final database (scratch run) 5 nets get a buffer and no pin reads over 320 ps before
       routing; no layout built with it yet
   * - P-23
     - Corner-spacing markers left after the clean and skew stages: run 28's sign-off read 2 on M3 ((77.535,
       117.054) and (335.763, 99.263) um) and 2 on M4 ((406.860, 128.820) and (339.144, 99.636) um, one between
       ``clknet_leaf_34_clk_top_regs`` and ``clknet_top_delay_1``); drc M3.S.6 at (335.76, 99.26) um. The
       patch passes patch M2 and M3 only; the clean stage's last pass listed the two M4 markers as not patched.
       Run 27 left 2 (M4, M5).
     - medium
     - Patches on M4 and M5 too, with their corner spacing (0.04) and where the marker's gap across reaches
       their minimum spacing (``flow/qdb/eco_corner.tcl``, commit ``90468d7``); the skew stage ends with up to
       two free rounds on markers that no patch clears, as the clean stage does (``flow/qdb/skew_stage.sh``,
       commit ``198de9b``).
     - sign-off's routing and drc checks on the routed top
     - open: on run 28's skew-stage result (scratch runs) the two M4 markers took a patch each, the router's
       check read no new marker of another kind, and sign-off's routing check read only the two M3 markers;
       after one free round on that database, sign-off's routing check passed, 6 of 6 (timing after the round
       not measured) (runs/qdb-run28.rst). Run 29, the first layout with both: routing and drc pass, 0 markers
       (runs/qdb-run29.rst). Run 31: one patch of the skew stage's free round hung 40 by 34 nm across a
       horizontal M4 wire of ``_23455_`` at (405.9, 119.7) um (sign-off: Rect Only, M4.AUX.3, M4.W.5, M4.S.2).
       Since commit ``373b4d0`` a patch is made only where its net's shapes on the layer stay one rectangle
       along the layer's direction and at least its width, and the patched database is checked again in a
       session of its own (``flow/qdb/corner_check.tcl``): a patch with a new marker within 100 nm is taken
       back and its marker goes to the free round. Rerun of that pass on a copy of its input: 36 of 38 patches,
       0 new markers against 8 (scratch run); run 32 is the first layout with it

   * - P-24
     - A credit pulse with nothing held was counted against a quad dispatched at the same edge: the tile registered
       ``d_credit`` unqualified and judged it a cycle later against a count that already held the new quad. Every
       CREDIT 1, a stray pulse in the cycle before a dispatch: the pulse popped the new quad's cost, the next quad
       went out while the core still held the first (2 held against a limit of 1), and the core's backlog read one
       cost low.
     - high
     - ``qdb_core_lane`` registers the pulse as taken only if the core held a quad in the pulse's own cycle (held
       less the pulse taken in that cycle above 0); the Interface's Dispatch and credits and the Specification's
       Tile, Credit paragraph say so (commit ``33bf668``).
     - bench ``axi`` (stray pulses in every cycle with nothing held, limits of 1); model tests
     - bench passes (commit ``eb7bd24``); on the RTL before ``33bf668`` run ``axi`` fails at cycle 3,878
       (BACKLOG3 reads 0 while its cores hold cost 31)
   * - P-25
     - The drop analysis fed the top's grid from bumps closer than the 50 um pitch: each supply on its own 50 um
       grid with the ground grid 25 um beside it, 147 pairs of feed points under 50 um apart (VDD 23 um from VSS
       in the band row, VDD_SE 21 um from VSS in the tile rows, overlapping pads at the east end); 14 VDD, 28
       VDD_SE and 41 VSS bumps where a 50 um array over the die has 42 sites.
     - medium
     - One 50 um array of 14 by 3 sites, supplies alternating with VSS along rows and columns: VDD 7, VDD_SE 14,
       VSS 21 (``scripts/power_sources.tcl``); the bump check holds the feed points to one array (Structural
       checks, Bump array).
     - ``make bump-check`` (CI); sign-off's ir check on the routed top
     - open until run 31's sign-off: the check fails on the old feed points and passes on the new
   * - P-26
     - The project's floorplan, scan, UPF and SLVT checks never judged a delivered top: ``make signoff`` ran none
       of them, the floorplan and scan checks printed "not checked" and passed without a placed top, and the UPF
       check skipped the supply pins on the synthesised netlist; the SLVT share was read at placement only.
     - medium
     - Each check reads the database of a named stage (final in ``make signoff``) and fails without it;
       ``make signoff`` runs all four on both levels' final databases (Structural checks).
     - ``make checks``; the checks' self-test cases (missing database among them)
     - open until run 31's final databases
   * - P-27
     - ISO simulation failed on run 31's synthesised and final netlists with seed 1: ``ret_valid`` unknown at
       cycle 1,740, after power-back. At cycle 1,735 the completion merge read slot 122's word of SRAM R, never
       written since power-up, with ``merge_fresh`` 1; the RTL drops the word (``new_count = (merge_fresh ?
       0 : old_count) + stage_count``) and writes 00010b0f, while the netlist's adder carries the unknown word
       past the select, and ``u_walker.entry_complete[2]`` went unknown at cycle 1,737. The RTL in the same
       testbench passes; port values of the RTL and netlist runs are equal up to cycle 1,738.
     - medium
     - Testbench: the SRAM model fills its words from a seed (``+sram_fill``), as a powered SRAM holds some
       value; ``make iso-sim`` runs with the fill, ``make iso-sim-xmem`` without it (runs/qdb-run31-iso.txt,
       commit ``5a6a8ca``). No RTL change.
     - ``make iso-sim``; ``make iso-sim-xmem``; sign-off's equiv check (RTL against netlist)
     - open: with the fill, run 31's synthesised netlists pass with seeds 1, 2 and 3 and its final netlists with
       seed 1; ``make iso-sim-xmem`` fails on them (netlist X pessimism), a listed miss
   * - P-28
     - Run 31's sign-off read VSS 2.566% (limit 2.4%) at ``u_scoreboard.u_sram_retire`` with the 50 um bump
       array, VDD 2.071%. Cells beside the SRAMs read 9 to 10 mV of VSS drop, the SRAM columns 16.5 to 18.0 mV:
       most of the drop lay in the SRAMs' hook-up, where one band M7 strap of each net crossed each 8.36 um wide
       SRAM and the SRAMs' M6 straps carried the current sideways to it.
     - high
     - The SRAMs get M7 straps of their own every 2.7 um with M7-M8 vias and M5 straps every 1.35 um
       (``flow/qdb/pdn.tcl``, commit ``3c66b9d``).
     - sign-off's ir check on the routed top
     - open: grid rebuilt on run 31's placed database with its sign-off powers and bumps (scratch analysis,
       same method): VSS 2.49% to 2.11%, VDD 1.99% to 1.67%; global routing without overflow; run 32 is the
       first layout with it
   * - P-29
     - Run 31's sign-off read a port skew of 78.6 ps at SS (limit 58.8 ps) with 146 of 3,424 port registers
       early, the earliest ``u_picker.predicted[3][10]`` 78.6 ps before the mean. The early registers are whole
       leaves under ``clknet_3_1_0_clk_top_regs`` to ``clknet_3_3_0_clk_top_regs``, early from the tree stage;
       the skew stage moved only late registers.
     - high
     - The skew stage brings port registers more than QDB_SKEW_EARLY (50 ps) before the mean later with step
       buffers ahead of their clock buffer, or a copy of a leaf's buffer for its early loads; the skew stage
       reads the constraints after the extraction, so that the port budgets refer to the register nearest the
       mean on the extracted tree (``flow/qdb/port_skew.tcl``, ``flow/qdb/eco_skew.tcl``, commit ``edf2366``).
     - sign-off's clocks check on the routed top
     - open: on a copy of run 31's cleaned database (commit ``edf2366``, flow estimate, SS) 254 early registers
       took 27 step buffers: earliest port register -77.7 to -66.2 ps, latest +60.6 to +55.2 ps; after the
       routing of the changed nets (flow extraction) -68.6 and +54.1 ps, 8 registers of
       ``clknet_leaf_52_clk_top_regs_span1`` still over 58.8 ps early (their hold guard); func FF hold
       before its session -9.5 ps against run 31's +4.4 ps (scratch run); run 32 is the first layout with it
