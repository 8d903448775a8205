Specification
=============

The block ``qdb`` holds a top level on the always-on supply VDD and eight copies of the hardened tile
``qdb_tile`` (``u_tile0`` to ``u_tile7``) on the switched supply VDD_SE. The top accepts quads, tracks region
visits in a scoreboard, picks a tile for each quad, merges the tiles' completion records and releases visits
to the ROP. Each tile costs its quads, picks one of its four cores, queues and dispatches the quads, and returns
completion records. The block is a strip of 690.174 x 140.94 um, the tiles in a row along its south edge
under a band that holds the top. Ports, formats, registers, ordering and isolation as seen from outside are
given in the Interface.

Sizes
-----

=================  =========  =====================================================================
Parameter          Value      Meaning
=================  =========  =====================================================================
QDEPTH             15         entries of each core's credit queue (10 to 16), set in ``qdb_pkg``
Slots              128        region visits held by the scoreboard
Tile input FIFO    4          entries, one top credit each
Cost FIFO          16         entries a core, costs of the quads in the core's input buffer
Completion FIFO    16         entries a core, region IDs
Outstanding        16         quads a core, dispatched and not yet passed to the top
Merge skid         2          records a tile, held in the top
=================  =========  =====================================================================

QDEPTH is chosen from the first synthesis so that a tile comes nearest 22,000 cells. The flow's synthesis
(run qdb_tile-synth1) gave 20,418 cells at 12, 21,101 at 13, 21,177 at 14, 22,809 at 15 and 24,062 at 16, so
QDEPTH is 15.

Pipeline and latency
--------------------

A quad accepted at edge 0 with no contention moves as follows.

====  ======  ==================================================================================
Edge  Level   Register loaded
====  ======  ==================================================================================
0     qdb     input register (``rast_valid`` and ``rast_ready`` both 1)
1     qdb     region ID, slot, cost; SRAM I samples the read address if the region changes
2     qdb     admit: join, open or rejoin a visit (SRAM I data used here)
3     qdb     engine pick; spine launch register drives ``tq_valid[t]``, ``tq_data``
4     tile    input FIFO (its head is visible in the next cycle)
5     tile    cost stage: covered-pixel count and table lookup
6     tile    core pick and backlog update; queue write (the head is visible in the next cycle)
7     tile    dispatch register: ``d_valid[k]``, through the clamp to ``disp_valid[c]``
====  ======  ==================================================================================

The latency is 7 cycles. The requirement is 8; the spare cycle is kept for a relay register on the spine if
placement needs one.

Top: input stage
----------------

The input stage is a two-entry skid buffer whose first entry is the input register. ``rast_ready`` is a
register: it is 1 at an edge only if both entries can hold a quad after that edge, the power control is in
ACTIVE, and ``iso_req`` is 0. It is 0 in reset. An accepted quad with rate 7 increments ``ERR_RATE`` one edge
after it leaves the input stage for stage 1.

Stage 1 computes the region ID {y[11:4], x[11:4]} = {ry, rx}, the slot and the cost from the top's COST table.

Top: region scoreboard
----------------------

Slot. slot = {ry[0], (rx[5:0] + 47 k) mod 64} with k = ry[6:1], 7 bits. Rows of even ry use slots 0 to 63 and
rows of odd ry slots 64 to 127, and each pair of rows shifts the columns by 47. The RTL forms 47 k mod 64 as
(k << 5) + (k << 4) - k in 6 bits. Any 64 consecutive regions of a row, and any 128 consecutive regions of a
column, map to distinct slots; regions of one row 64 apart share a slot.

State in flip-flops, per slot:

===========  ======  ==================================================================================
Name         Bits    Meaning
===========  ======  ==================================================================================
allocated    1       the slot holds a visit (set when a visit opens, cleared when it is released)
fresh        1       no completion counted since the visit opened
ret_low      11      low 11 bits of the retire count
===========  ======  ==================================================================================

An allocated slot is OPEN when it is the open visit's slot, RELEASING when it is the slot of the retire
register, and CLOSED otherwise; a slot that is not allocated is FREE.

Open visit registers: valid, slot, region, issue count (16 bits), sealed (closes after this cycle's quad).

Memories, both ``fakeregfile_128x64`` (1R1W, one clock), behind the wrapper ``qdb_sram``:

===============  ============  =============================================================
Instance         Word          Fields
===============  ============  =============================================================
u_sram_issue     SRAM I        [15:0] region ID, [31:16] issue count, [32] sealed
u_sram_retire    SRAM R        [15:0] region ID, [31:16] retire count
===============  ============  =============================================================

Unused bits are written 0. A read returns the word as it was before a write to the same address at the same
edge; the logic bypasses that case itself.

Admit. In the cycle with quad q (region r, slot s) at the admit stage and the engine pick able to take it:

1. If the open visit is valid, not sealed, and of region r, q joins it: issue count + 1.
2. Otherwise the open visit, if any, closes this cycle: SRAM I[open slot] = {region, count, sealed}, state
   CLOSED. Then for q:

   - state[s] FREE: q opens a visit in s. state OPEN, fresh 1, ret_low 0, s pushed on the order FIFO, open
     registers {s, r, 1}.
   - state[s] CLOSED and SRAM I[s] holds region r, not sealed: q rejoins. state OPEN, open registers
     {s, r, count + 1}. The walker does not release a visit in a cycle in which the admit stage may rejoin it.
   - otherwise q waits. While q waits it opens a visit as soon as state[s] is FREE, and does nothing else.

3. If q has ``last`` = 1, or the count reaches 65,535, the visit is sealed: the next quad does not join it,
   so it closes at the next decision or at the next cycle in which the admit stage is empty.
4. In a cycle in which the admit stage holds no quad, the open visit closes.

Admit decisions are taken only in cycles in which the engine pick can take the quad. A stall for tile credits
therefore neither closes the open visit nor lets a quad wait on its slot.

SRAM I is read at edge 1 for the quad entering the admit stage when its slot is allocated and the admit stage
held no quad, or held a quad of another region, or held a quad with ``last`` = 1. Otherwise q joins the open
visit or finds its slot free, needs no read, and the release walker may use the read port. While a stalled quad
holds a read word, the walker does not read. A quad that waits never needs the read data again, because a
slot that holds another visit becomes FREE before q can use it.

Port use for visits of two quads (A1 A2 B1 B2 C1 C2, slots free, one accepted each cycle from edge 0):

=======  ==============  ===================  ==================  ============================
Edge     Input register  SRAM I read          SRAM I write        Admit stage (decided here)
=======  ==============  ===================  ==================  ============================
1        A2              admit, slot A        --                  --
2        B1              walker               --                  A1 opens A
3        B2              admit, slot B        --                  A2 joins A
4        C1              walker               A closes, count 2   B1 opens B
5        C2              admit, slot C        --                  B2 joins B
6        D1              walker               B closes, count 2   C1 opens C
=======  ==============  ===================  ==================  ============================

Each pair of cycles has one admit read, one free read for the walker and one write, so the input takes one quad a
cycle. A quad whose slot is free needs no read, so visits of one quad in free slots also leave the walker its
read cycles.

Slot distance in raster walks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A raster walk visits a rectangle of regions row by row: rows y0, y0 + 1 and so on, each from rx = x0 to
x0 + W - 1, for any W from 1 to 256. The distance of two regions is the number of visits from the earlier to
the later. For (x, y) and (x + d, y + dy) with dy >= 1, the least distance over all walks that hold both is:

===========  ======================  ===========
Offset       Least distance          Width W
===========  ======================  ===========
d < 0        dy (1 - d) + d          1 - d
d >= 0       dy (d + 1) + d          d + 1
===========  ======================  ===========

For dy = 0 it is abs(d). Two regions share a slot exactly when dy is even and d + 47 dy / 2 is a multiple of
64. The least distances of such pairs are:

=========  =======  ======  ==================================
Distance   d        dy      Walk
=========  =======  ======  ==================================
44         4        8       W = 5
49         -47      2       W = 48
53         17       2       W = 18
64         64       0       any row of 65 regions or more
71         -13      6       W = 14
128        0        128     a column of 129 regions or more
=========  =======  ======  ==================================

So two regions of one slot are at least 44 visits apart in every raster walk, of any width, alignment and
start row. ``model/slot_walks.py`` checks this over all 65,536 regions and fails below 44. The model tests also
run it on the XOR fold {rx[6:4] ^ ry[2:0], rx[3:0] ^ ry[6:3]} as a bad input, where it finds distance 1, at
(128, 0) and (16, 1) in a walk 113 wide.

No mapping of regions to 128 slots does better than 64. With dy = 1 the distance is 1 for d < 0 and 2d + 1 for
d >= 0. Take the 65 regions x = c to c + 64 of row y and the 65 regions x = c - 33 to c + 31 of row y + 1. Two of
them in one row are at most 64 apart, and two in different rows have d < 0 or d <= 31, so at most 63 apart.
All 130 would need their own slot for a least distance of 65. Among the 255 mappings that are linear in the
region (the kernel of each is a lattice of index 128 spanned by (a, 0) and (b, c), a c = 128, 0 <= b < a),
the largest least distance is 44, reached by b = 17 (this mapping) and b = 14, both with a = 64, c = 2
(``slot_walks.py``).

Release timing
~~~~~~~~~~~~~~

A quad accepted at edge A is decided at the admit stage in the cycle after edge A + 1. If the retire transfer
freed its slot at edge F <= A + 1, the quad opens a visit there. Otherwise it waits and ``rast_ready`` falls,
and each cycle of waiting costs one cycle of input.

The release latency R of a visit is F - L, where L is the edge at which its last quad was accepted. Let T be
the completion latency at the ports, from the cycle with a quad's ``disp_valid[c]`` to the cycle with its
``cmpl_valid[c]``. With every quad of the visit dispatched 7 edges after acceptance and completed after T
cycles, earlier visits released, and ``ret_ready`` at 1, R = T + 15: 8 edges to the end of the dispatch
cycle, T to the end of the completion cycle and 7 to the retire transfer. The bench's ``region_rows`` walks
measure R = T + 15 at T = 6, 18, 42, 73 and 401.

In a raster walk whose visits hold at least q quads each, at least 43 visits come between two visits of one
slot, so the later visit's first quad is accepted at A >= L + 43 q + 1 when the input takes a quad every
cycle. The input therefore never waits if R <= 43 q + 2, that is T <= 43 q - 13. The limit is exact on the
5-wide walk, whose regions (x, y) and (x + 4, y + 8) are 44 visits apart:

===  =========  =========  ============================================================================
q    R limit    T limit    Runs (5 x 12 regions from (7, 10), visits at rate 0)
===  =========  =========  ============================================================================
2    88         73         ``region_rows``: T = 73, R = 88, 100%; T = 74, R = 89, 120 quads in 121 cycles
4    174        159        ``+test=walk``: T = 159, R = 174, 100%; T = 160, R = 175, 240 quads in 241 cycles
8    346        331        ``+test=walk``: T = 331, R = 346, 100%; T = 332, R = 347, 480 quads in 481 cycles
===  =========  =========  ============================================================================

The ``+test=walk`` runs take ``+x0=7 +width=5 +y0=10 +rows=12 +rate=0 +length=q +completion=T-1 +credit=T-2``.
The bench counts its delays from the edge that ends the dispatch cycle, so its completion delay is T - 1 and its
credit delay C - 1.

The cores bound T and the credit latency C (from the cycle with ``disp_valid[c]`` to the cycle with the credit
pulse) as well, since a core holds at most 16 quads outstanding and at most CREDIT[c] quads uncredited. With
equal costs the picks give each core one quad in 32 cycles, and the runs find T + 5 <= 32 x 16 and
C + 3 <= 32 CREDIT[c]. ``+test=walk`` on 128 x 4 regions at 4x4 (8,192 quads) keeps R = T + 15 at T = 507; at
T = 508, R grows to T + 30 as quads queue in the cores. On 32 x 4 regions at 4x4 with T = 401, CREDIT 4 keeps
R = 416 up to C = 125 and CREDIT 2 up to C = 61; one cycle more and R grows.

Visits of two quads with T = 400 cannot keep one quad a cycle with any mapping. A slot is held from the edge
after its visit's first decision to its release, R + q - 3 = 414 cycles, so 207 visits would be held at once,
against 128 slots. On raster walks the bound of 64 allows at most T = 63 q - 13 with any mapping, 113 for q = 2.

Top: completion merge
---------------------

The top keeps a two-entry skid buffer of records for each tile; ``tc_ready`` is a register. Each cycle the merge
takes the head record of one tile, chosen round-robin among tiles with a record, together with every other
tile's head record of the same region, and adds their counts (up to 32).

The merge reads SRAM R at the record's slot at the edge at which it takes the record, and in the next cycle
writes {region, count} back. If the previous record had the same slot, it uses that record's new word instead
of the read. If the slot is FREE, or if the slot is not fresh and SRAM R holds another region, the record's
count is added to ``ERR_REGION`` and nothing is written. If the slot is fresh, the old word is taken as a count
of 0 and the record's region is written. Each write also sets ret_low of the slot to the low 11 bits of the new
count and clears fresh.

Eleven bits are enough because fewer than 2,048 quads are in flight: at most 32 x (QDEPTH + 1 + 16) in the cores'
paths, 8 x 5 in the tiles' input stages and fewer than 16 in the top.

Top: release walker
-------------------

The walker follows the order FIFO from its head. It keeps a ring of five visits taken from the order FIFO,
oldest first. For each it reads SRAM I in a cycle in which the admit stage does not use the read port, once the
slot is CLOSED, and takes the slot's ret_low once; from then on it follows the merge's SRAM R writes to that
slot. It releases the oldest visit when the slot is still CLOSED, the admit stage does not hold a quad with a
read word that may rejoin it in that cycle, and the retire count equals the low 11 bits of the issue count.
Releasing loads the retire register (``ret_valid``, ``ret_data``), which makes the slot RELEASING. When the
retire transfer happens, the slot is freed and popped.

If a visit in the ring is rejoined before its release, the walker drops its read word and reads again after the
visit closes. With five visits fetched ahead, the walker can release one visit a cycle while ``ret_ready`` is 1
and the read port has free cycles.

Top: engine picker and spine
----------------------------

For each tile the top keeps B[t] (the last ``t_backlog``, registered), S[t], a four-entry FIFO of the costs of
the quads sent to the tile whose credit has not returned, and an input credit count (0 to 4). In the cycle of a
pick, P[t] = B[t] + S[t]; the least P[t] among tiles with a credit wins, ties by a rotating pointer. At the same
edge S[t] gains the quad's cost, the credit count falls by one, and the spine launch register drives
``tq_valid[t]`` with ``tq_data``. When ``tq_credit`` of tile t is 1 in a cycle, S[t] loses its oldest cost and the
credit count rises at the edge that ends the cycle, the same edge at which B[t] takes the ``t_backlog`` that
includes the quad. The pick, the compare of eight sums and the update of S close in one cycle.

Top: registers, configuration bus and replay
--------------------------------------------

The AXI registers are clocked by ``axi_clk``. COST and CREDIT words are written byte by byte as ``axi_wstrb``
selects. Each written COST or CREDIT byte is also sent to the tiles on the configuration bus (``cfg_we``,
``cfg_addr``, ``cfg_wdata``) before the write response: byte lane j in the j-th of four consecutive ``core_clk``
cycles, in ascending order; an unstrobed lane keeps its cycle; all eight tiles take a byte at the same edge. The
bus is idle while the tiles are isolated; AXI writes wait during power-back. In the power-back sequence the top
sends COST entries 0 to 27 and credit limits 0 to 31, one a cycle.

Top: power control and clocks
-----------------------------

==========  ============  =================================================================================
State       iso_active    Action
==========  ============  =================================================================================
ACTIVE      0             normal operation. ``iso_req`` = 1 moves to DRAIN.
DRAIN       0             input stopped. When pipeline, scoreboard and merge are empty and all tiles are
                          idle, move to ISOLATED. ``idle`` is registered, so this is seen one cycle late.
ISOLATED    1             clamps on, tile reset on, tile clock stopped. ``iso_req`` = 0 moves to WAKE.
WAKE        1             tile clock on, tile reset on for 16 cycles, then REPLAY.
REPLAY      1             tile reset off, 60 configuration writes, tile credits 4, B = S = 0, then ACTIVE.
==========  ============  =================================================================================

Reset puts the power control in ISOLATED with ``iso_req`` = 1.

``core_clk`` and ``scan_clk`` meet in a clock mux of kit cells, selected by ``scan_mode``, at the band's west
end beside their pins. A trunk carries its output east to a buffer at the band's centre, which clocks the
top's registers, both SRAMs, the axi_clk gate and the tiles' clock gate (Floorplan and clocking).

``axi_clk`` is the output of a kit clock gate (ICG) enabled by ``~toggle | ~rst_n``, where the toggle register
is 0 in reset, so the gate passes every edge while ``rst_n`` is low and every other edge after it. Its test pin
is ``scan_en``.
``clk_axi_out`` is driven from the gate's output.

The tiles' clock gate is a kit ICG, enabled by the power control, test pin ``scan_en``.

Clamps: an AND2 or OR2 kit cell on every tile output, in the wrapper ``qdb_clamp``. Tile t's clamps are enabled
by ``clamp[t] = iso_tile[t] & ~scan_mode``, where ``iso_tile[t]`` is the output of ``g_clamp[t].u_iso_hold``, a
kit flip-flop that loads the next value of ``iso_active`` at the same edge as ``iso_active``. The eight copies
are kit cells so that synthesis keeps them apart, and each is placed beside its tile's clamps.

Tile
----

The input, cost and completion FIFOs keep their head in a register, written through when the FIFO is empty.

Input FIFO. Four entries, written from ``tq_valid`` and ``tq_data`` (the tile's input registers). The head moves
to the cost stage when the cost stage is empty or moves on in the same cycle. ``tq_credit`` is 1 in the cycle
after the edge at which the head left.

Cost stage. Counts covered pixels, looks up the tile's COST copy (rate 7 as rate 6), and holds {quad, cost}.

Core pick. In the cycle with a quad in the cost stage, among the cores whose queue holds fewer than QDEPTH
entries, the core with the least backlog wins; ties by a rotating pointer, which moves past the winner. At the
edge the quad enters that core's queue with its cost and the backlog gains the cost. If no queue has room, the
cost stage holds.

Credit queue. QDEPTH entries of 70 bits {cost, quad} a core. Entries are written through per-entry clock gates.

Dispatch register. Each cycle, for each core, if its queue is not empty, held < limit and outstanding < 16, the
head leaves the queue into the dispatch register (``d_valid[k]`` = 1 in the next cycle), held and outstanding
rise by one, and the head's cost enters the core's cost FIFO.

Credit. ``d_credit`` is registered in ``credit`` only if held is greater than ``credit``. Held is the count of the
core's cost FIFO. In the pulse's cycle it already counts the quad in the dispatch register and still counts the
quad credited by the pulse in ``credit``, which leaves at the next edge, so held less ``credit`` is the Interface's
``held[c]`` in that cycle. In the next cycle held falls by one, the cost FIFO's head is popped and the backlog
loses that cost.

Completion. ``c_valid`` and ``c_data`` are registered and then written to the core's completion FIFO.
A record is built when the record register is empty or is taken in the same cycle: one core is chosen
round-robin among those with a completion, and every other core whose head has the same region joins; their
heads are popped, and the record holds {region, count, cores}. When the top takes the record, each of its cores'
outstanding count falls by one.

Reports. ``t_backlog`` is registered: the sum of the four backlogs and the cost in the cost stage. ``t_idle`` is
registered: input FIFO, cost stage, queues, dispatch registers, completion registers and FIFOs and the record
empty, and no quad outstanding.

Configuration. The tile keeps COST entries 0 to 27 and its four credit limits, written from the configuration
bus through clock gates. Reset values are those of the Interface.

Scan. Every flip-flop is scanned; the chains are stitched inside the tile from ``scan_in`` to ``scan_out``
after synthesis, with ``scan_out`` tied to 0 in the RTL.

Backlog widths: a core's backlog is at most 63 x (QDEPTH + 1 + 16) = 2,016 at QDEPTH 15, 11 bits; 12 bits
hold every QDEPTH up to 16. ``t_backlog`` and B, S, P are 16 bits.

Floorplan and clocking
----------------------

The eight tiles sit in a row along the block's south edge, each with its pins on its own north edge, under a
band that holds the top. Every wide interface leaves on the block's north edge, in the pin order of the
distribution channel. AXI, the clocks, reset and every test pin leave on the west edge. Tiles route on M1 to
M6 and the top on M1 to M7; M8 and M9 carry power only.

==================  ==========================  ============================================================
Size                Value                       Derivation
==================  ==========================  ============================================================
Tile core           75.87 x 88.83 um            3,900.6 um2 of cells (scan flip-flops counted) at 58% in
                                                rows of 75.87 um: 329 rows of 0.27 um (RTL of 33bf668);
                                                moves by whole rows with the synthesised area
Tile die            78.03 x 90.99 um            core plus 1.08 um a side; 1,445 sites wide; 7,100.0 um2
                                                (limit 7,200 um2)
Channel             7.938 um                    tile pitch 85.968 um (78.03 + 8.0 rounded to 0.432 um)
                                                less the tile; limit 10 um
Margins             5.184 um west and east,     tile row to the die edges
                    5.4 um south
Band                44.55 um                    157 rows (42.39 um): the upright SRAMs (33.6 um) and a
                                                routing channel of 8.79 um under them; 1.08 um over the
                                                tiles (their 1 um halo in whole rows) and 1.08 um to the
                                                north edge
Block die           690.174 x 140.94 um         2 x 5.184 + 8 x 78.03 + 7 x 7.938 by
                                                5.4 + 90.99 + 44.55; 97,273.1 um2 (limit 100,000 um2)
Ratio               4.90:1                      requirement about 5:1
==================  ==========================  ============================================================

The sizes are those of run 31's floorplan. Tile floorplan and Top floorplan derive them and give the pins,
grid and clock tree. The floorplan check gives the ratio, channels and margins on the floorplan database
(Structural checks).

Both SRAMs stand upright at the band's centre, under the ``rast_`` and ``ret_`` pins. Each tile's clamps are
fenced right above the tile, so each dispatch bus runs straight north from its tile pins through its clamps to
its north pins.

The clock mux and the scan gates of the 64 tile chains sit at the band's west end, beside their pins. Each
tile chain passes an AND2 with ``scan_mode`` beside its ``scan_in`` pin, ahead of the long net to the tile,
and one beside its ``scan_out`` pin, after the net from the tile's clamp (``u_scan_in_gate`` and
``u_scan_out_gate``, module ``qdb_scan_gate``). In func ``scan_mode`` is 0, so these nets, up to 730 um long,
are constant or end at a gate held constant, and carry no timed path. In shift they pass.

The mux drives a trunk of BUFx24 repeaters, at most 90 um apart, with three times the width and twice the spacing
of other nets, east along the band to a buffer at its centre. That buffer drives the tiles' clock gate, whose own
trunk of BUFx24 reaches the eight tile clock pins in pairs, and a delay chain to the root of the registers' tree.
Balance, not insertion, is what the port budgets need. They count from the mean clock arrival at the registers of
each level, so the top's registers are held back to land with the tiles' registers, and sign-off's clocks check
holds port skew at the port registers to 58.8 ps at every corner. Insertion from the ``core_clk`` pin is measured
on the routed top at SS, TT and FF, see the run record.

Resets
------

The block has two resets, both synchronous and active low. ``rst_n`` resets the top, in both of its clocks.
``tile_rst_n``, a register of the power control, resets the eight tiles in the power-back sequence. Neither
resets the other's domain: ``rst_n`` isolates the tiles and stops their clock, and the tile reset leaves the
top's state as it is. Counts below are of rising edges of ``core_clk``, in function (``scan_mode`` and
``scan_en`` 0). R1 is the first edge at which ``rst_n`` is low.

rst_n alone. At R1:

- every top register with a reset value takes it. The AXI registers do so because the ``axi_clk`` gate passes
  every edge while ``rst_n`` is low; registers behind clock gates (the COST and credit-limit copies,
  ``retire_low``) because ``rst_n`` enables their gates;
- the power control enters ISOLATED with ``iso_req`` = 1. ``iso_active`` and the eight copies
  ``g_clamp[t].u_iso_hold``, which load ``iso_next`` (1 while ``rst_n`` is low), rise, so the clamps act from
  R1 on;
- ``tile_rst_n`` and the tile clock enable fall. The tiles take R1 as their last edge and then keep their
  state without a clock until the next power-back resets them.

``rst_n`` does not reset the SRAM words, the FIFO and queue entries, the tiles, or the ``idle`` snapshot, which
loads every edge, so STATUS.idle is 1 from the second edge of a reset on. Quads in the top's pipeline, records
in the merge and unreleased visits are lost. Quads in the tiles stay there unseen until the next tile reset.
Quads already dispatched are completed by their cores; software waits for their completions and credits before
it clears ``iso_req`` (Interface, Clocks and reset). A write cut by ``rst_n`` leaves the top's tables at their
reset values even where it had written them, and bytes it had sent to the tiles are overwritten by the next
replay. A write or read open at R1 gets no response.

Tile reset alone. Only the tiles are reset. The top keeps its tables, scoreboard, error counters and tile-pick
pointer. While ``iso_active`` is 1 the picker holds its tile credits (4 a tile), B[t] and S[t] in reset
(``credits_rst_n`` = ``rst_n`` & ~``iso_active``). The power-back sequence runs as below, counted from edge B
of the write that clears ``iso_req``. Edge B is the second ``core_clk`` edge after the edge at which
``axi_bvalid`` rises; the sequence does not wait for ``axi_bready``.

============  ==========================================================================================
Edge          Event
============  ==========================================================================================
B - 5         power control in WAKE, tile clock enable 1
B - 4         first tile clock edge, ``tile_rst_n`` 0 (first of 16)
B + 11        last tile clock edge with ``tile_rst_n`` 0; power control in REPLAY
B + 12        first tile edge after the tile reset
B + 13        first of the 60 replay writes on ``cfg_we``; it reaches the tile's bus register at B + 14
B + 73        power control in ACTIVE: ``iso_active`` 0, clamps off
B + 74        ``rast_ready`` 1
B + 75        first quad accepted, if ``rast_valid`` is 1
============  ==========================================================================================

Both together. ``rst_n`` in WAKE or REPLAY returns the power control to ISOLATED at R1 and stops the tile
clock from the next edge. In WAKE the tiles take R1 as one more reset edge. In REPLAY they take R1 with the
configuration write of that cycle and keep a partly replayed table. The next power-back resets them for 16
edges and replays the whole table, which holds its reset values after ``rst_n``. A tile reset cannot begin while
``rst_n`` is low, since ISOLATED waits for software to clear ``iso_req``.

Ports in reset
~~~~~~~~~~~~~~

No transfer takes place at an edge at which ``rst_n`` is low, even where a ready was 1 in that cycle: the block
drops what it offered and ignores what it was offered, and the AXI master and the ROP must drop such a transfer
too. ``disp_valid`` has no ready, so a dispatch shown in the cycle of R1 reaches its core and is one of the quads
that software waits for.

========================================  =====================  ===========  =================================================
Port                                      Logic behind it        Reset        Behaviour
========================================  =====================  ===========  =================================================
``rast_valid``, ``rast_ready``            input stage            ``rst_n``    ``rast_ready`` is a register, 0 from R1 until the
                                                                              power-back ends (B + 74)
``axi_awready``, ``axi_wready``,          AXI channels           ``rst_n``    registers, 0 from R1 until the second ``axi_clk``
``axi_arready``                           (``axi_clk``)                       edge after ``rst_n`` rises (``started``)
``axi_bvalid``, ``axi_rvalid``            AXI channels           ``rst_n``    0 from R1; no response to a transfer open at R1
``ret_valid``                             release walker         ``rst_n``    0 from R1
``tc_valid``, ``tc_ready``                merge skid; tile       both         ``tc_ready`` is a register, 0 from R1;
                                          record register                     ``tc_valid`` clamped while ``iso_active`` is 1
``tq_valid``, ``tq_credit``               tile input FIFO        tile reset   no quad is sent from ISOLATED until ACTIVE: the
                                                                              admit stage is empty and the input stopped
``cfg_we``, ``cfg_addr``, ``cfg_wdata``   tile configuration     tile reset   ``cfg_we`` is driven only in ACTIVE, DRAIN and
                                                                              REPLAY (``tiles_on``); the replay's first write
                                                                              comes 2 edges after the reset's last edge
``disp_valid``, ``disp_data``             dispatch registers     tile reset   clamped to 0 while ``iso_active`` is 1; 0 after
                                                                              the tile reset
``disp_credit``, ``cmpl_valid``           credit and completion  tile reset   not taken: the tile clock is stopped while
                                          port registers                      isolated, and ``credit`` and ``arrived`` are
                                                                              held at 0 in the tile reset
========================================  =====================  ===========  =================================================

Minimum lengths
~~~~~~~~~~~~~~~

Each stage that a reset must clear needs the edges below.

==========================================  ============  =====  ====================================================
Stage                                       Clock         Edges  Reason
==========================================  ============  =====  ====================================================
top registers with a reset value            ``core_clk``  1      synchronous reset at R1
registers behind clock gates                ``core_clk``  1      ``rst_n`` enables the gate
AXI registers                               ``axi_clk``   1      the gate passes every edge while ``rst_n`` is low
isolation copies, ``tile_rst_n``, tile      ``core_clk``  1      loaded at R1; the tile clock stops from the next
clock enable                                                     edge
paths between AXI registers                 ``axi_clk``   2      see below
AXI master on ``clk_axi_out``               ``axi_clk``   2      the same edges as the AXI registers
tile registers with a reset value           tile clock    1      synchronous; the gates of configuration, cost-stage
                                                                 and dispatch registers are enabled by ``rst_n``
tile ``credit``, ``arrived``, bus register  tile clock    1      held at 0; the first replay write comes 2 edges
                                                                 after the reset
==========================================  ============  =====  ====================================================

The ``axi_clk`` toggle is 0 after every reset edge, so ``axi_clk`` rises at each edge in reset and again at the
first edge after it, one ``core_clk`` period after the last reset edge. A path between two AXI registers is
timed over one ``axi_clk`` period (2.352 ns). With ``rst_n`` low for 2 edges, every AXI register holds its reset
value from R1, so at the first edge after reset their logic has settled for 2 ``core_clk`` periods. With 1 edge,
a register that changes at R1 would be captured 1.176 ns later, which timing does not cover. The AXI master on
``clk_axi_out`` sees the same edges, so it must be in reset, or hold its outputs, from R1 to the first edge after
reset.

``rst_n`` therefore needs 2 edges. The Interface asks for 4, which leaves 2 spare. In capture (``scan_mode`` 1,
``scan_en`` 0) the counts are of ``scan_clk`` edges. In shift (``scan_en`` 1) the netlist's scan flip-flops
take ``scan_in``, so ``rst_n`` has no effect. After a scan test, ``rst_n`` is applied
once ``scan_mode`` is 0, and the tiles are reset in the next power-back.

The tile reset needs 1 edge of the tile clock. The power control gives 16 (the 4-bit ``wake_count``), so 15
are spare, and the clamps stay on for 61 edges after it.

Reset values
------------

Every control register has a reset value: 0, except ``iso_req``, ``iso_active`` and the power control state
(isolated), COST entries (p), credit limits (4), and the top's tile credits (4). Storage entries (FIFO and queue
entries, the SRAMs) have none and are never read before they are written. The tiles are reset by the power
control.

Protocol models
---------------

The ticket protocol is checked in two Murphi models with rumur (``make model``, outside CI), one of the messages
between the units and one of the scoreboard pipeline cycle by cycle, at two slots, three regions (two of them in
one slot) and two cores or tiles. Sizes, properties, what they leave out and their runs are given in the
Protocol models document. The models had to fix these rules, which this document or the RTL leaves open:

- A rejoined visit keeps its retire count and its fresh bit; only an open clears them.
- A visit leaves the order FIFO for the walker's ring when the ring has a free entry, leaves the ring when it is
  released, and frees its slot at the retire transfer. A slot freed at an edge can be opened from the next
  cycle on.
- The walker may release the next visit in the cycle of a retire transfer, so one visit a cycle can be retired.
- A rejoin drops the read words of every visit in the ring, not only the rejoined one; each is read again once
  its slot is not the open visit's.
- An SRAM I read of the open visit's slot returns a stale word, which is never used: the quad joins the open
  visit or waits, and a quad that waits drops its word. An SRAM R read of the slot written at the same edge is
  never used either (the merge's bypass).
- A quad counts as completed for the properties once its tile's record holds it; tiles and cores complete their
  quads in any order and after any delay, and the engine pick's credits are a free choice each cycle.
- ``rast_valid`` may fall without a transfer.
- A completion counted in ``ERR_REGION`` is an error of the protocol, since the cores keep the completion rule.
- A visit sealed at 2 quads stands for the seal at 65,535 quads.

Results: no counterexample on the design. The messages model (4 quads) and the pipeline model (3 quads) pass
every property; at 4 quads the pipeline model passes every property except progress, which is not checked
there. The plan's first order links, a walker that releases a visit in the cycle in which the admit stage
rejoins it, and a walker that stops following the merge's writes after its first count each fail their
property.

Review
------

The findings against the plan, and the test or run that covers each, are in the Design review table.
