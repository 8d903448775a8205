Integration notes
=================

The block is delivered as one hardened partition ``qdb`` with eight hardened tiles inside it. The chip places
it under the GPU's distribution channel, with its north edge facing the channel. The Interface gives the
behaviour at the ports; this document gives what chip integration needs beyond it.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``, those of the tile under
``qdb_tile/`` and those of the block under ``qdb/`` (LEVEL below). It reads the final databases and the whole
sign-off run of each level, so it runs after ``make signoff``, and builds no flow stage. ``MANIFEST.rst``
beside them gives each file's size, SHA-256, run and corner or mode, and the commit of the checkout. The
target fails when a view is missing or empty or a session fails.

==========  ===============================  ============================================================
View        Files                            Made from
==========  ===============================  ============================================================
GDS         ``LEVEL.gds``                    the final layout; the block's holds the tile's, checked cell
                                             by cell against the tile's own GDS
LEF         ``LEVEL.lef``                    abstract: the tile's from ``make qdb_tile-views``, the
                                             block's by ``write_abstract_lef``
Liberty     ``LEVEL_slow.lib``,              ``write_timing_model``, one corner a session, from the func
            ``LEVEL_typical.lib``,           SDC without ``set_driving_cell``; the tile's are the views
            ``LEVEL_fast.lib``               that the block was built and signed off with
Netlist     ``LEVEL.v``                      the final netlist
SPEF        ``LEVEL_slow.spef``,             the sign-off extraction; ASAP7 has one set of rules, so the
            ``LEVEL_typical.spef``,          three files are equal
            ``LEVEL_fast.spef``
SDC         ``LEVEL_func.sdc``,              ``write_sdc`` in each mode with the three corners loaded; each
            ``LEVEL_shift.sdc``              stands alone and reads back in ``sta`` without a warning
UPF         ``qdb/qdb.upf``                  ``upf/qdb.upf``
Pin order   ``qdb/pin_order.txt``            ``flow/qdb/pin_order.txt``, frozen at RTL freeze
==========  ===============================  ============================================================

Every Liberty view is an estimate. The tile's gives scalar setup and hold values at its inputs, taken at an
ideal input slew, and no slew limit. The block's rests on the tile's, and at the slow and fast corners also on
the SRAMs' typical-only model, which the SDC derates by 10%. ``write_timing_model`` relates arcs only to
clocks at input ports, so the block's Liberty is written without the generated clocks ``axi_clk`` and
``axi_clk_fwd``: its AXI ports and ``clk_axi_out`` are timed against ``core_clk`` through the AXI clock gate
at every edge, while the gate passes every other one, which only the SDC gives. ``clk_axi_out`` also gets an
arc from the falling edge of ``core_clk`` with a negative delay (about -587 ps in run 24b). The SRAMs
(``fakeregfile_128x64``) have no layout in the GDS. In the block's GDS, the kit and via cells that both levels
use hold their shapes twice at the same places, since the tile's GDS brings its own copy of each; the drawing
is the same.

``make ir-maps`` draws the static drop of each rail from the whole sign-off runs into ``runs/img/``
(``ir-qdb-VDD.png``, ``ir-qdb-VDD_SE.png``, ``ir-qdb-VSS.png``, ``ir-qdb_tile-VDD_SE.png``,
``ir-qdb_tile-VSS.png``); each picture names its run.

Supplies
--------

VDD feeds the top level and both SRAMs and is always on. VDD_SE feeds the eight tiles and is switched by the
package regulator. VSS is shared. Bumps are at a 50 um pitch: VDD_SE over the tiles, VDD over the top band.
The block's grid is on M8 and M9; signals use M1 to M7.

Clocks
------

``core_clk`` is the only functional clock input. The AXI master must time its ports against ``clk_axi_out``,
which carries the block's internal ``axi_clk`` (``core_clk`` divided by 2). ``scan_clk`` is used only with
``scan_mode`` = 1.

Power sequence
--------------

1. Assert ``rst_n`` for at least 4 ``core_clk`` edges. The block comes out of reset isolated.
2. Program COST and CREDIT while isolated; the values are replayed to the tiles at power-back.
3. Switch VDD_SE on and wait until it is stable.
4. Clear ``CTRL.iso_req``. ``STATUS.iso_active`` falls after the 16-cycle tile reset and the 60 replay writes,
   and ``rast_ready`` rises.
5. To switch VDD_SE off, set ``CTRL.iso_req`` and wait for ``STATUS.iso_active``. The ROP must keep taking
   retires until then.

After a reset in mid-traffic, ``CTRL.iso_req`` must stay set until every core has been reset or has returned
every completion and credit of the quads dispatched before the reset.

Test
----

In scan shift, ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every register. Chains 0 to 5 are
the top's; chain 6 + 8t + k is chain k of tile t. The SDFH scan flip-flop has only an inverting output, so a
chain of odd length inverts; the build writes each chain's length and inversion beside the placed database
(``scan_chains.txt``).
