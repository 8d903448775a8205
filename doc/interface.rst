Interface
=========

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU. It takes one rasterized quad per
``core_clk`` cycle, sends each quad to one of 32 shader cores, counts the completions that the cores return,
and releases each screen-region visit to the ROP in the order in which the visits were opened. The ports and
registers of the block (``qdb``) and of its hardened tile (``qdb_tile``) are given here, and the internal
design in the Specification.

All times are in ``core_clk`` rising edges unless stated. A transfer on a valid/ready pair happens at a rising
edge where both are 1.

Clocks and reset
----------------

============  ==========  ==========================================================================
Clock         Period      Source
============  ==========  ==========================================================================
core_clk      1.176 ns    port ``core_clk`` (850 MHz)
axi_clk       2.352 ns    ``core_clk`` divided by 2 inside the block, synchronous to ``core_clk``
scan_clk      10 ns       port ``scan_clk``, used only when ``scan_mode`` = 1
============  ==========  ==========================================================================

``axi_clk`` rises at every other rising edge of ``core_clk`` and is forwarded on ``clk_axi_out``. The AXI master
times the AXI ports against ``clk_axi_out``. While ``rst_n`` is low, ``clk_axi_out`` rises at every ``core_clk``
edge; the AXI master must be in reset from R1 (the first ``core_clk`` edge with ``rst_n`` low) to the first
edge after reset.

``rst_n`` is active low and synchronous to ``core_clk``. It must be held low for at least 4 rising edges of
``core_clk``. It resets every register of the block, including the AXI registers. It is the only reset; it
does not reset the tiles directly, because the tiles are reset by the power-back sequence (see Isolation).

During reset and until the power-back sequence has ended, ``rast_ready`` is 0. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are 0 from the first rising edge with ``rst_n`` low until the second
``axi_clk`` edge after ``rst_n`` rises. An input transfer attempted during reset is not taken.

Out of reset the block is isolated (``CTRL.iso_req`` = 1, ``STATUS.iso_active`` = 1), whatever the state of
VDD_SE. Software clears ``CTRL.iso_req`` once VDD_SE is stable, which runs the power-back sequence.

After ``rst_n``, software must not clear ``CTRL.iso_req`` until every core has been reset, or has returned
every completion and every credit for quads dispatched before the reset. The block has no record of those
quads, so an old completion would count towards a new visit of the same region and release it early.

Ports of ``qdb``
----------------

================  =====  ======  ===================================================================
Port              Dir    Width   Function
================  =====  ======  ===================================================================
core_clk          in     1       core clock
rst_n             in     1       synchronous reset, active low
rast_valid        in     1       quad valid
rast_ready        out    1       quad ready, from a register
rast_data         in     64      quad, see Formats
ret_valid         out    1       retire valid, held until ``ret_ready``
ret_ready         in     1       retire ready
ret_data          out    16      region ID of the released visit
disp_valid        out    32      bit c: one-cycle pulse, one quad to core c
disp_data         out    2048    bits 64c+63:64c: the quad for core c, valid with ``disp_valid[c]``
disp_credit       in     32      bit c: one-cycle pulse, one slot freed in core c's input buffer
cmpl_valid        in     32      bit c: one-cycle pulse, one completion from core c
cmpl_data         in     512     bits 16c+15:16c: region ID of the completed quad
axi_awvalid       in     1       AXI4-Lite write address channel
axi_awready       out    1
axi_awaddr        in     8
axi_wvalid        in     1       AXI4-Lite write data channel
axi_wready        out    1
axi_wdata         in     32
axi_wstrb         in     4
axi_bvalid        out    1       AXI4-Lite write response channel
axi_bready        in     1
axi_bresp         out    2       always 0 (OKAY)
axi_arvalid       in     1       AXI4-Lite read address channel
axi_arready       out    1
axi_araddr        in     8
axi_rvalid        out    1       AXI4-Lite read data channel
axi_rready        in     1
axi_rdata         out    32
axi_rresp         out    2       always 0 (OKAY)
clk_axi_out       out    1       ``axi_clk``, forwarded
scan_clk          in     1       scan shift clock
scan_mode         in     1       1: clocks from ``scan_clk``, clamps open, tile chains' gates open
scan_en           in     1       1: scan flip-flops shift
scan_in           in     70      chain inputs: bits 0-5 top chains, bit 6+8t+k chain k of tile t
scan_out          out    70      chain outputs, numbered as ``scan_in``
================  =====  ======  ===================================================================

Core c is served by tile c/4 as its local core c%4.

Test ports
----------

In function ``scan_mode`` and ``scan_en`` are 0, and ``scan_en`` must be 0 whenever ``scan_mode`` is 0. The
scan ports then take no part:

=====================  ===================================================================================
Port                   In function
=====================  ===================================================================================
``scan_clk``           not used: the clock mux selects ``core_clk``
``scan_in[0]`` to      ignored: the top's scan flip-flops take D
``scan_in[5]``
``scan_out[0]`` to     the inverted state of the last flip-flop of each top chain, which changes with the
``scan_out[5]``        function and has no defined value
``scan_in[6]`` to      ignored: an AND2 with ``scan_mode`` at the west edge holds the tile chain's input at 0
``scan_in[69]``
``scan_out[6]`` to     0, from an AND2 with ``scan_mode`` at the west edge
``scan_out[69]``
=====================  ===================================================================================

In the RTL ``scan_out[0]`` to ``scan_out[5]`` are tied to 0, since the top's chains are stitched after
synthesis. A model or testbench must not compare them in function.

In shift ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every register of the block and of the
tiles. Every chain moves one bit at each rising edge of ``scan_clk``, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 5 are the top's; chain 6 + 8t + k is chain k of tile t. A chain of odd length
inverts (Integration notes, Test).

Formats
-------

Quad (``rast_data``, and ``disp_data`` unchanged):

=========  ========  ===============================================================
Bits       Field     Meaning
=========  ========  ===============================================================
11:0       x         quad column, in quad units
23:12      y         quad row, in quad units
26:24      rate      0 1x1, 1 1x2, 2 2x1, 3 2x2, 4 2x4, 5 4x2, 6 4x4, 7 reserved
27         last      closes the current region visit after this quad
43:28      coverage  4 bits a pixel: bits 31:28 pixel 0 ... bits 43:40 pixel 3
63:44      prim      primitive ID
=========  ========  ===============================================================

A region is 16 by 16 quad positions. Region ID = {y[11:4], x[11:4]}, written {ry, rx}, 16 bits.

Rate 7 is costed as rate 6 and counted in ``ERR_RATE``. The quad is otherwise handled as any other.

Completion (``cmpl_data``): the region ID of the completed quad, taken by the core from the quad's position.
There is exactly one completion for each dispatched quad, at most one a cycle for each core, and no ready.

Retire (``ret_data``): the region ID of a released region visit.

Cost rule
---------

The cost of a quad is ``COST[rate][p - 1]``, where p is the number of covered pixels (pixels with any of their
four coverage bits set), 1 to 4, and a quad with no covered pixel has p = 1. Rate 7 uses the row of rate 6.
Costs are 6-bit values. Backlogs are sums of costs.

Dispatch and credits
--------------------

Core c's input buffer holds at most ``CREDIT[c]`` quads. ``held[c]`` in a cycle is the number of quads dispatched
to core c in that cycle and before (cycles with ``disp_valid[c]`` = 1), minus the credit pulses from core c taken
before that cycle. A quad is dispatched to core c only when ``held[c] < CREDIT[c]`` in the cycle before its
``disp_valid[c]`` and fewer than 16 quads of core c are outstanding (dispatched and their completion not yet
passed on by the tile). A credit pulse is taken when ``held[c]`` > 0 in the pulse's own cycle and is ignored
otherwise. A pulse in the cycle of a ``disp_valid[c]`` therefore counts that quad, and a pulse in the cycle before
it, with nothing else held, is ignored. A core must return the credit for a quad no later than the completion of
that quad.

``disp_data`` of core c holds the last quad dispatched to core c between dispatches, and is 0 after the tile
reset and while the tiles are isolated.

A credit-limit write takes effect at once. A limit below ``held[c]`` stops dispatch to core c until enough
credits have returned. A limit of 0 disables core c for dispatch; the tile pick still sends it quads while its
queue has room, so software must not set 0 for a core under traffic unless the whole tile is drained.

Ordering
--------

- Every accepted quad is dispatched exactly once, to exactly one core.
- The quads dispatched to one core are dispatched in the order in which they were accepted.
- A region visit is a run of accepted quads of one region. The visits of the block are released on the retire
  port in the order in which they were opened. A visit is released only after every quad of that visit has
  completed.
- A visit closes when a quad of another region reaches the admit stage, when a quad has ``last`` = 1, when the
  admit stage is empty for a cycle, or when it holds 65,535 quads.
- A quad whose region has a closed, unreleased visit that was closed neither by ``last`` nor at 65,535 quads,
  and that the release walker has not started to release, joins that visit and keeps its place in the
  release order. A quad whose visit slot (see Specification, Region scoreboard) holds another region, a visit
  closed by ``last`` or at 65,535 quads, or a visit being released, waits at the admit stage until the slot is
  free; ``rast_ready`` falls while it waits.
- Every completion is counted. A completion is counted in ``ERR_REGION``, and otherwise ignored, when its
  visit slot holds no visit, or when its region differs from that of the first completion counted for the
  visit in that slot. The first completion of a visit is not compared with the visit's region.
- A core that breaks the completion rule leaves the block in an undefined state until ``rst_n``: a completion
  of a wrong region leaves the visit it should have counted for unreleased, and a completion beyond the quads
  dispatched to the core corrupts the tile's outstanding count.

Picks
-----

Tile pick. The top sends each quad to the tile with the least predicted backlog P[t] among the tiles that hold
an input credit. Ties go to the first such tile at or after a rotating pointer, which moves to the tile after
the one picked. P[t] = B[t] + S[t], where B[t] is the last backlog reported by tile t, and S[t] is the cost,
by the top's table, of the quads sent to tile t whose input credit has not yet returned. B[t] and S[t] change
at the same edge, so a quad is counted once. ``BACKLOG[t]`` reads P[t].

Core pick. Each tile sends each quad to the core with the least backlog among its four cores whose queue has
room. Ties go to the first such core at or after a rotating pointer, which moves to the core after the one
picked. A core's backlog is the sum of the costs of the quads picked for it and not yet credited by it; a
quad's cost is taken once, when it enters the tile's cost stage, by the tile's table at that time.

Latency. A quad accepted at edge 0 with no contention (every queue on its path empty, credits available) is
dispatched with ``disp_valid`` high in the cycle after edge 7. The limit is 8.

Throughput. The block accepts one quad a cycle, sustained, for every rate mix, when the quads, the cores and
the ROP meet all of these conditions:

- The regions come in a raster walk over a rectangle: rows ry = y0, y0 + 1 and so on, each row the same columns
  rx = x0 to x0 + W - 1 in increasing order, one visit to each region in each row, for any W from 1 to 256, any
  x0 and any y0. A single row and a single column are such walks.
- Every visit holds at least q quads, with q >= 2.
- Every quad's completion comes at most T cycles after its dispatch, counted from the cycle with
  ``disp_valid[c]`` to the cycle with its ``cmpl_valid[c]``, with T <= 43 q - 13.
- Every quad's credit pulse comes at most C cycles after its dispatch. With equal costs each core takes one
  quad in 32 cycles, and then T <= 507 and C <= 32 CREDIT[c] - 3 keep every core below 16 outstanding quads
  and below its credit limit. The picks balance cost, not count, so with unequal costs a core can take more
  quads than that and reach these limits at a smaller T or C.
- ``ret_ready`` is 1.

In such a walk two visits of one slot are at least 44 visits apart, and the block releases a visit T + 15
cycles after accepting its last quad, so the slot is free before the later visit's first quad is decided
(Specification, Region scoreboard). Other region orders may stall: rows of differing extent (the rows of a
triangle), walks column by column or in alternating directions, and revisits of a region can bring two
regions of one slot closer than 44 visits, and the later quad then waits (Ordering). So can visits of one quad,
or a longer T. With q = 2 and T = 400 no mapping of regions to 128 slots keeps one quad a cycle.

Registers
---------

AXI4-Lite, 8-bit byte addresses, 32-bit words, on ``axi_clk``. Address bits 1:0 are ignored. ``axi_wstrb``
selects the bytes written. Every response is OKAY. Unmapped addresses read 0 and ignore writes. One write and
one read are handled at a time; the write response is given when the write has reached the top's copy and has
been sent to every tile, so a quad accepted after the B transfer is costed with the new table. A read of a COST
or CREDIT word before the response of a write to it returns each byte old or new.

=======  =============  ======  =========  ==============================================================
Offset   Name           Access  Reset      Fields
=======  =============  ======  =========  ==============================================================
0x00     COST0..COST6   RW      see below  byte j of word k (bits 8j+5:8j): COST entry 4k+j, that is
-0x18                                       rate k, p = j+1
0x1C     COST7          RO      0          reads 0 (rate 7 uses the row of rate 6)
0x20     CREDIT0..7     RW      4          byte j of word k (bits 8j+4:8j): credit limit of core 4k+j
-0x3C
0x40     CTRL           RW      0x1        bit 0 ``iso_req``
0x44     STATUS         RO      0x3        bit 0 ``iso_active``; bit 1 idle; bit 2 ``ERR_REGION`` non-zero;
                                            bit 3 ``ERR_RATE`` non-zero
0x48     ERR_REGION     RO, W0  0          bits 15:0: completions of unknown regions, saturating; any
                                            write clears it; a count at the edge of the clear is dropped
0x4C     ERR_RATE       RO, W0  0          bits 15:0: accepted quads with rate 7, saturating; any write
                                            clears it; a count at the edge of the clear is dropped. A
                                            rate-7 quad is counted one edge after it leaves the input
                                            stage for stage 1
0x60     BACKLOG0..7    RO      0          bits 15:0: P[t] of tile t
-0x7C
=======  =============  ======  =========  ==============================================================

The reset value of COST entry (rate, p) is p. Unused bits read 0. STATUS.idle is 1 when the input pipeline,
the scoreboard and the completion merge are empty and every tile reports idle.

Isolation
---------

The tiles are on the switched supply VDD_SE. Every tile output is clamped in the top by an AND2 (clamp to 0) or
OR2 (clamp to 1, ``t_idle`` only) cell, enabled while ``STATUS.iso_active`` = 1 and ``scan_mode`` = 0.

Entry, when software sets ``CTRL.iso_req``:

1. ``rast_ready`` is 0 from the first ``core_clk`` edge after the one at which the write sets ``iso_req`` in the
   core clock domain (a write held through power-back sets it once power-back has ended), so no quad is
   accepted after the write response.
2. The open visit closes once the admit stage is empty.
3. The block waits until its pipeline, its scoreboard and its completion merge are empty and every tile
   reports idle. Retires continue; the ROP must take them.
4. ``iso_active`` rises: clamps on, tile reset asserted, tile clock stopped. VDD_SE may then be switched off.

Power-back, when software clears ``CTRL.iso_req`` after VDD_SE is stable:

1. The tile clock runs, with the tile reset held for 16 cycles.
2. The top sends its whole COST table and every credit limit to the tiles, one entry a cycle.
3. The top resets its tile credits, B[t] and S[t]. The top's tile-pick pointer keeps its value; each tile's
   core-pick pointer restarts at local core 0 with the tile reset. After ``rst_n`` the tile-pick pointer is at
   tile 0.
4. ``iso_active`` falls: clamps off, ``rast_ready`` rises.

A CTRL write during power-back waits until power-back has ended and then acts as in Entry; quads can be
accepted in between. Clearing ``iso_req`` during entry takes effect once ``iso_active`` has risen.

Ports of ``qdb_tile``
---------------------

================  =====  ======  ===================================================================
Port              Dir    Width   Function
================  =====  ======  ===================================================================
core_clk          in     1       tile clock (gated in the top)
rst_n             in     1       synchronous reset, active low, from the top's power control
scan_en           in     1       scan shift enable
scan_in           in     8       chain inputs
scan_out          out    8       chain outputs
tile_id           in     3       tile number t, tied in the top
tq_valid          in     1       one quad from the top's spine
tq_data           in     64      the quad
tq_credit         out    1       one-cycle pulse: one input FIFO entry freed
t_backlog         out    16      reported backlog, see below
t_idle            out    1       no quad held and none outstanding
tc_valid          out    1       completion record valid, held until ``tc_ready``
tc_ready          in     1       completion record ready
tc_region         out    16      record's region ID
tc_count          out    3       record's quad count, 1 to 4
cfg_we            in     1       configuration write
cfg_addr          in     6       0-27 COST entry; 32+c credit limit of core c (0 to 31)
cfg_wdata         in     8       value, low bits used
d_valid           out    4       dispatch valid, local core k
d_data            out    256     bits 64k+63:64k: quad for local core k
d_credit          in     4       credit from local core k
c_valid           in     4       completion valid from local core k
c_data            in     64      bits 16k+15:16k: completion region ID from local core k
================  =====  ======  ===================================================================

Every tile output comes from a register with a reset value. The tile takes its four credit limits from
cfg addresses 32 + 4t + k.

The top holds four input credits for each tile; a quad is sent only with a credit. The tile returns a credit,
``tq_credit`` one edge after the edge at which the quad left its input FIFO. ``t_backlog`` at edge n is the sum
of the tile's core backlogs and the cost in its cost stage, as they stood in the cycle before edge n. A quad
therefore leaves the top's S[t] and enters B[t] at the same edge.

A completion record is {region ID, count}: one or more completions of that region taken together from the
heads of the tile's completion FIFOs. The tile sends at most one record a cycle.
