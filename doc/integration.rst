Integration notes
=================

The block is delivered as one hardened partition ``qdb`` with eight hardened tiles inside it. The chip places
it under the GPU's distribution channel, with its north edge facing the channel. The Interface gives the
behaviour at the ports; this document gives what chip integration needs beyond it.

Hand-off views
--------------

============================  ==============================================================
View                          Made by
============================  ==============================================================
GDS, LEF                      ``make qdb-final`` (block), ``make qdb_tile-final`` (tile)
Netlist, SPEF, SDC            the flow's results folder of each level
Liberty (slow, typical, fast) ``make qdb_tile-views`` for the tile, one corner per session
UPF                           ``upf/qdb.upf``
Pin order                     ``flow/qdb/pin_order.txt``, frozen at RTL freeze
============================  ==============================================================

Views that rest on the SRAM's typical-only timing model are estimates at the slow and fast corners.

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
