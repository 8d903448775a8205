Protocol models
===============

The region scoreboard releases region visits to the ROP in the order in which they were opened, and only after
every quad of a visit has completed. Its ticket protocol is checked in two Murphi models with the explicit-state
model checker rumur: a model of the messages between the units (``model/messages.m``) and a cycle-by-cycle
model of the scoreboard pipeline as built in the RTL (``model/pipeline.m``). Both run at the smallest size at
which requests collide: two slots, three regions of which two share a slot, two cores or tiles. The rules that
the models had to fix where the Specification and the RTL left them open are listed in the Specification,
section Protocol models.

``make model`` generates each verifier's C code with rumur, compiles it with ``cc -O2 -mcx16``, runs it with 2
threads and a limit of 300 s, and fails if a property fails, a run does not finish, a tool is missing or the
verifier's summary cannot be parsed. ``make model-faults`` runs the planted faults. Logs and the summary are
written to ``build/model/``. Neither target is part of CI.

Sizes
-----

=============================  ==================  ==================  ==================================
Item                           Design              Messages model      Pipeline model
=============================  ==================  ==================  ==================================
slots                          128                 2                   2
regions                        65,536              3                   3
slot of region 0, 1, 2         row-pair shift      0, 0, 1             0, 0, 1
quads in a run                 unbounded           4                   3 (4 in the wide run)
issue count that seals         65,535              2                   2
cores                          32                  2                   abstract, in the tiles
tiles                          8                   abstract            2
walker ring                    5 visits            abstract            2 visits
order FIFO                     128 entries         2 entries           2 entries
record of a tile               1 to 4 quads        1 quad              1 or 2 quads of one region
merge skid                     2 records a tile    abstract            2 records a tile
=============================  ==================  ==================  ==================================

With two slots at most two visits are held, so a ring of two visits holds every visit that a ring of five can
hold at this size. The order FIFO is a shifting queue with the head, empty and full of the RTL's pointer FIFO.

Messages model
--------------

Each unit is a process, and each step is one message taken or sent, in any interleaving:

- the rasterizer offers quads of any region, with or without ``last``, into a one-entry admit stage, while the
  power control is ACTIVE;
- the admit step applies the Specification's admit rules (join, open, rejoin or wait, sealing by ``last`` or by
  the count) and sends the admitted quad to either core; a quad that waits closes the open visit;
- an empty admit stage closes the open visit;
- each core completes the quads it holds in any order and sends a completion message; the merge takes the
  messages in any order into the slot's retire count, with the fresh rule;
- the walker sends the head visit of the order FIFO to the ROP when its slot is CLOSED and its retire count
  equals its issue count; the ROP takes it and acknowledges, and the acknowledgement frees the slot and pops the
  FIFO;
- ``iso_req`` moves the power control to DRAIN, which stops the rasterizer; ISOLATED follows once every unit
  is empty; power-back returns to ACTIVE.

A message that the receiving state does not expect is an error: a completion for a FREE slot or of another
region than the slot's first completion, an acknowledgement for a slot that is not RELEASING, or any quad,
completion or retire while isolated.

Pipeline model
--------------

One rule is one ``core_clk`` edge. Its parameters are the inputs of that cycle: a quad offered on ``rast_``
(any region, ``last`` or not, or none), the engine pick's choice (no credit, tile 0 or tile 1) and
``ret_ready``. Inputs that change nothing in a cycle (an offer while ``rast_ready`` is 0, a pick with no quad,
``ret_ready`` with no retire) are left out. Two rules between edges stand for the environment: a tile loads its
record register with one or two quads of one region that it holds, and software writes ``iso_req``.

The edge follows the RTL of ``qdb_input``, ``qdb_scoreboard``, ``qdb_walker`` and ``qdb_merge``, with their
registers:

- input stage: ``rast_ready``, the skid's head and spare, stage 1;
- scoreboard: ``allocated``, ``fresh`` and ``retire_low`` of each slot, the open visit registers, ``word_valid``,
  ``bypass_valid``, the closed word, the order FIFO;
- SRAM I and SRAM R: contents, one read port with its data register (held while not read) and one write port;
  a read and a write of one address at one edge return the old word;
- walker: the ring (valid, slot, fetched, pending, checking, complete, count, region), ``oldest``, ``fill``,
  ``capture_slot``, ``retired``, the retire register;
- merge: the two-entry skid of each tile with its registered ``tc_ready``, the round-robin pointer, the stage
  with its bypass, the last word written;
- the engine pick stage and the power control (ACTIVE, DRAIN, ISOLATED, ``iso_req`` and the registered
  ``idle``).

The stalls and bypasses are those of the RTL: the admit decision only while the engine pick can take the quad,
the SRAM I read on a change of region, after an empty stage or after ``last``, the walker's read in free cycles
and not while a stalled quad holds its word, the SRAM I bypass of the same-edge close, the walker's hold on a
visit that the admit stage may rejoin, the flush of fetched words on a rejoin, and the merge's bypass of its
last write.

Every field that holds no live value is undefined at the end of each edge (entries of empty FIFOs and skids,
the open visit registers of no visit, SRAM words and retire counts of free slots, read data that no unit will
use). rumur stops on any read of an undefined value, so a stale word that the design used would fail the run.

Properties
----------

Each property's name begins with the tag that ``make model-faults`` matches.

=============  ===================================================================================
Tag            Property
=============  ===================================================================================
order          visits are released and retired in the order in which they were opened: a reference
               queue is pushed when a visit opens and popped at the retire transfer, and each release
               and each transfer must be of its head, slot and region; a visit is retired once
slot           no slot is opened while a visit of it is unretired; the order FIFO and the walker hold
               every held slot once
complete       a visit is released and retired only when every quad admitted to it has completed; no
               quad joins or rejoins a visit that is retired or being released, or one of another
               region
drain          from every reachable state, a state in which every unit is empty and every visit is
               retired can be reached (liveness); the messages model also fails on a state with no
               step at all (deadlock detection ``stuck``); DRAIN enters ISOLATED only with every unit
               empty
unexpected     no message that the state does not expect; in the pipeline model, no record counted
               in ``ERR_REGION``
rtl            the RTL's own assertions: ``order_never_overflows``, ``close_of_allocated_slot``,
               ``mark_of_closed_slot``, ``free_of_allocated_slot``, ``skid_never_overflows``
=============  ===================================================================================

In the pipeline model a quad counts as completed when its tile's record register takes it, which is later than
the core's completion, so the check is stricter than the property.

What the models leave out
-------------------------

- Sizes beyond those above: the 11-bit wrap of ``retire_low`` against the issue count, the 16-bit issue count,
  slot collisions of more than two regions, more than two visits held at once.
- The tiles and cores: input FIFO, cost stage, core pick, credit queues, dispatch and credits, completion FIFOs
  and the tile's record building are replaced by a bag of quads per tile that completes in any order and after
  any delay.
- The engine picker's backlog compare and tile credits (a free choice each cycle), the spine launch register,
  COST, ``ERR_RATE``, the AXI registers, ``rst_n``, the tile reset and the WAKE and REPLAY steps of
  power-back (ISOLATED goes to ACTIVE once ``iso_req`` is 0).
- Throughput and latency: the models check order, completion, slot use and progress, not rates.
- The pipeline model runs with 3 quads, not 4: with 4 quads and the drain property it did not finish within
  300 s. The wide run (``model/pipeline_wide.sed``) checks every property but drain at 4 quads, so a sequence
  such as A B A C is covered there for safety and in the messages model for progress.

Results
-------

``make model`` at commit 8fd906d (2 threads; rumur 2025.02.02 from Debian's package; the state counts equal
those at 52da49b, since the models' two slots do not depend on the slot mapping):

=================  ==========  ============  =======  ===========================
Run                States      Rules fired   Seconds  Result
=================  ==========  ============  =======  ===========================
messages           103,831     416,695       4.9      no error
pipeline           965,084     2,482,080     157.5    no error
pipeline_wide      8,300,244   25,594,568    252.0    no error (drain not checked)
=================  ==========  ============  =======  ===========================

No counterexample was found on the design, so no bench run was added. The failures met while the models were
written were faults of the models themselves (the order of register updates within an edge, a check that did
not allow a transfer and the next release at one edge, a read of the SRAM I word where the RTL ignores it).

Planted faults
--------------

``make model-faults`` makes a copy of a model with a sed script from ``tests/cases/model/``, which turns one
fault switch on, and passes only when the copy fails on the property named in the script's ``# expect:`` line.
It also feeds a verifier log cut before its summary (``tests/cases/model/cut.log``) to the log parser, which
must reject it. Results of ``make model-faults`` at commit 52da49b, and again at 8fd906d with the same
results:

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - Case
     - Fault
     - Expected
     - Result
   * - ``messages_order_links``
     - the first plan's order links in place of the FIFO: the open of a visit writes the link of the last
       visit that took quads, and a rejoin makes the rejoined visit the last
     - order
     - fails: "order: link to the next visit lost". Quads of regions 1, 2, 1 (a rejoin, sealed at 2 quads)
       and 1 (waits for the slot); the fourth quad opens a visit after the first retire and overwrites the
       link, and the retire of the visit of region 2 finds none. 35,857 states, 106,012 rules fired, 0.1 s
   * - ``pipeline_rejoin_hold``
     - the walker no longer holds a visit that the admit stage may rejoin in the same cycle
     - complete
     - fails at the 9th edge: "complete: released before all its quads completed". A one-quad visit of
       region 1 is closed, complete and fetched when a second quad of region 1 rejoins it at the edge at
       which it is released. 69,087 states, 119,509 rules fired, 0.8 s
   * - ``pipeline_walker_follow``
     - a visit in the ring ignores the merge's writes to its slot once its count was read
     - drain
     - fails: liveness "drain" violated. A record counted after the walker's read never makes the visit
       complete, so it is never released. 838,732 states, 2,071,236 rules fired, 43.6 s
   * - ``cut.log``
     - a verifier log cut before its summary
     - parser
     - rejected: "cannot parse the summary"

The state counts of a failing run depend on the order in which the two threads reach the error.
