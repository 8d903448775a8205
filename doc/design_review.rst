Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the Specification or the Interface (or the reason for none), and the test or
run that covers it. Rows DR-1 to DR-11 come from the first review of the plan, rows R2-1 to R2-4 from a second
one, and rows P-n from the project's own work. The state column says what has been run; it is updated with each
run record. "bench passes" means that every run of the testbench passed on the RTL at that commit
(``signoff --only design,bench``), the named runs among them.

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
     - open
   * - DR-10
     - 2.4% IR drop in each level allows 6% on VDD_SE at 1.25 times the power.
     - medium
     - Tile 0.6% and top 1.8% at 1 times; a project check holds the sum to 2.4%.
     - ir of both levels and the project's sum
     - tile 0.40% at 1 x (signoff run of qdb_tile); top not measured
   * - DR-11
     - An unbalanced clock path to the far tiles eats the 590 ps dispatch output budget.
     - medium
     - Insertion at most 350 ps at SS; the top's tree balances tile clock pins by the tiles' own insertion; tile
       port registers at the north edge.
     - flat timing of both levels; clock check of the top
     - open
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
     - slot = {rx[6:4] ^ ry[2:0], rx[3:0] ^ ry[6:3]}: any row or column of 128 regions, and any x-aligned 16 by 8
       window, in distinct slots.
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
     - The slot mapping keeps a row of 128 regions distinct but not two consecutive rows: walking rows at 4x4
       rate, region (4,0) shares a slot with (3,112), 16 visits (256 cycles) back, below a 400-cycle core round
       trip, so the input waits at each such row change. No mapping of 7 bits keeps every row-major walk of
       every width distinct.
     - medium
     - None yet; the collision is recorded by the model test of rows 3 and 4 at 4x4. The bench's ``region_rows``
       run walks rows 0 and 1, where the nearest reuse is 112 visits back.
     - model test ``test_4x4_row_walk_across_rows_3_and_4_collides``
     - open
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
