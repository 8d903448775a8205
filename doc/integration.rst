Integration notes
=================

The block is delivered as one hardened partition ``qdb`` of 690.174 x 140.94 um, with eight hardened tiles
inside it. The chip places it under the GPU's distribution channel, with its north edge facing the channel and
its west edge towards the chip's clock, test and register distribution. The behaviour at the ports is given in
the Interface.

Pins
----

==========  =====  =====  ============  ===========================================================
Edge        Pins   Layer  Size (um)     Ports
==========  =====  =====  ============  ===========================================================
north       2,740  M5     0.024 x 0.24  ``rast_``, ``ret_``, ``disp_``, ``cmpl_``, in the pin order
                                        file's order
west        244    M4     0.24 x 0.024  north to south: AXI (98 pins, channels ``aw``, ``w``, ``b``,
                                        ``ar``, ``r``), ``clk_axi_out``, ``rst_n``, ``scan_mode``,
                                        ``scan_en``, ``scan_in[k]`` and ``scan_out[k]`` in pairs for
                                        k = 0 to 69, ``scan_clk``, ``core_clk``
south       0
east        0
==========  =====  =====  ============  ===========================================================

The west pins lie beside the band, from 97.39 to 140.44 um, with ``core_clk`` and ``scan_clk`` at the south
end. The north pins sit on their own M5 tracks at y = 140.94 um.

The pin order file ``flow/qdb/pin_order.txt`` (``qdb/pin_order.txt`` in the hand-off) lists the north pins
west to east, one ``group port`` pair a line, and lists no other port. It holds the distribution channel's
order and is frozen at RTL freeze. The groups are:

==========================  =====  ================================================================
Group                       Pins   Ports, bits ascending
==========================  =====  ================================================================
``core0`` to ``core15``     83     ``disp_valid[c]``, ``disp_data`` of core c, ``disp_credit[c]``,
                                   ``cmpl_valid[c]``, ``cmpl_data`` of core c
``centre``                  84     ``rast_`` and ``ret_`` ports
``core16`` to ``core31``    83     as ``core0``
==========================  =====  ================================================================

Each core's group lies right above that core's pins on its tile, so its dispatch and completion buses run
straight north across the band. The ``centre`` group is centred on x = 345.087 um, over the channel between
tiles 3 and 4, three M5 tracks a pin. Pin places are derived in the Top floorplan document, section Pins.

Port budgets
------------

Budgets are the delay outside the block. In func they count from the mean arrival of ``core_clk`` at the
block's registers, except the AXI ports, which count from ``clk_axi_out`` (clock ``axi_clk_fwd``).

============================================  ============  ==========  ==========
Ports                                         Clock         Max (ps)    Min (ps)
============================================  ============  ==========  ==========
``rast_valid``, ``rast_data``, ``ret_ready``  ``core_clk``  530         0
``rast_ready``, ``ret_valid``, ``ret_data``   ``core_clk``  530         0
``disp_credit``                               ``core_clk``  590         0
``disp_valid``, ``disp_data``                 ``core_clk``  590         0
``cmpl_valid``, ``cmpl_data``                 ``core_clk``  470         0
AXI inputs and outputs                        ``axi_clk``   940         0
                                              forwarded
``rst_n``, ``scan_mode``, ``scan_en``,        ``core_clk``  353         0
``scan_in``, ``scan_out``, ``scan_clk``
============================================  ============  ==========  ==========

The period of ``core_clk`` is 1,176 ps, with 35 ps of setup and 10 ps of hold uncertainty. Each input is
driven by a BUFx4_ASAP7_75t_L and each output carries 5 fF. In shift every port has 3,000 ps against
``scan_clk`` (10,000 ps). The tile chains' ports ``scan_in[6]`` to ``scan_in[69]`` and ``scan_out[6]`` to
``scan_out[69]`` have no timed path in func (Interface, Test ports). The mode SDCs of the hand-off hold these
budgets.

Clocks
------

``core_clk`` is the only functional clock input. The AXI master must time its ports against ``clk_axi_out``,
which carries the block's internal ``axi_clk`` (``core_clk`` divided by 2). While ``rst_n`` is low,
``clk_axi_out`` rises at every ``core_clk`` edge; the AXI master must be in reset from R1 (the first ``core_clk``
edge with ``rst_n`` low) to the first edge after reset. ``scan_clk`` is used only with ``scan_mode`` = 1. Both
clock inputs meet in the clock mux at the west end of the band, beside their pins, and a trunk carries the clock
east to the band's centre (Top floorplan, Clocking).

Clock insertion
~~~~~~~~~~~~~~~

Insertion from the ``core_clk`` pin in func, from ``scripts/clock_arrivals.tcl`` on the final netlist of the
third trial in the run record ``runs/qdb-run26.rst`` (run 25's layout with the skew stage) and sign-off's
extraction at each corner; early and late arrival at the eight tile clock pins, and the mean of the top's
4,603 ``core_clk`` registers midway between early and late (``runs/qdb-run26-trial3-arrivals.txt``). No
signed-off build at the strip has been measured yet.

======  =========================  =========================  ======================
Corner  Tile pins, early (ps)      Tile pins, late (ps)       Registers' mean (ps)
======  =========================  =========================  ======================
SS      439.0 to 462.6             500.7 to 527.2             673.4
TT      357.8 to 375.9             407.9 to 428.3             530.0
FF      309.4 to 324.6             352.5 to 369.6             446.4
======  =========================  =========================  ======================

Each tile adds its own insertion behind its pin (182.3 ps at SS, 139.2 ps at TT and 115.8 ps at FF in tile
final14), which its Liberty carries.

Power sequence
--------------

1. Assert ``rst_n`` for at least 4 ``core_clk`` edges. The block comes out of reset isolated.
2. Program COST and CREDIT while isolated. The values are replayed to the tiles at power-back.
3. Switch VDD_SE on and wait until it is stable.
4. Clear ``CTRL.iso_req``. ``STATUS.iso_active`` falls after the 16-cycle tile reset and the 60 replay writes,
   and ``rast_ready`` rises.
5. To switch VDD_SE off, set ``CTRL.iso_req`` and wait for ``STATUS.iso_active``. The ROP must keep taking
   retires until then.

After a reset in mid-traffic, ``CTRL.iso_req`` must stay set until every core has been reset or has returned
every completion and credit of the quads dispatched before the reset.

Resets
------

``rst_n`` is the block's only reset input, synchronous and active low, held low for at least 4 ``core_clk``
edges. The tiles are reset by the power control in each power-back. What each reset does alone and together,
the ports while in reset and each reset's minimum length are given in the Specification, section Resets.

Test
----

In scan shift, ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every register. Chains 0 to 5 are
the top's, and chain 6 + 8t + k is chain k of tile t. Each tile chain passes two AND2 gates with
``scan_mode`` beside its west pins, which hold it at 0 in function and pass it in shift.

The SDFH scan flip-flop has only an inverting output, so every flip-flop inverts the shifted bit and a chain
of odd length inverts from ``scan_in`` to ``scan_out``. At QDEPTH 15 each tile has seven chains of 847
flip-flops, which invert, and one of 846 (Structural checks, section Scan chains). The top's chain lengths
follow its netlist. The build writes each chain's length, inversion and flip-flops in shift order beside the
placed database (``scan_chains.txt``), and the scan shift simulation reads them (Netlist simulations, section
Scan shift).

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
GDS         ``LEVEL.gds``                    the final layout. The block's holds the tile's, checked cell
                                             by cell against the tile's own GDS
LEF         ``LEVEL.lef``                    abstract, the tile's from ``make qdb_tile-views``, the
                                             block's by ``write_abstract_lef``
Liberty     ``LEVEL_slow.lib``,              ``write_timing_model``, one corner a session, from the func
            ``LEVEL_typical.lib``,           SDC without ``set_driving_cell``. The tile's are the views
            ``LEVEL_fast.lib``               that the block was built and signed off with
Netlist     ``LEVEL.v``                      the final netlist
SPEF        ``LEVEL_slow.spef``,             the sign-off extraction. ASAP7 has one set of rules, so the
            ``LEVEL_typical.spef``,          three files are equal
            ``LEVEL_fast.spef``
SDC         ``LEVEL_func.sdc``,              ``write_sdc`` in each mode with the three corners loaded. Each
            ``LEVEL_shift.sdc``              stands alone and reads back in ``sta`` without a warning
UPF         ``qdb/qdb.upf``                  ``upf/qdb.upf``
Pin order   ``qdb/pin_order.txt``            ``flow/qdb/pin_order.txt``, frozen at RTL freeze
==========  ===============================  ============================================================

Every Liberty view is an estimate. The tile's gives scalar setup and hold values at its inputs, taken at an
ideal input slew, and no slew limit. The block's rests on the tile's, and at the slow and fast corners also on
the SRAMs' typical-only model, which the SDC derates by 10%. ``write_timing_model`` relates arcs only to
clocks at input ports, so the block's Liberty is written without the generated clocks ``axi_clk`` and
``axi_clk_fwd``. Its AXI ports and ``clk_axi_out`` are then timed against ``core_clk`` through the AXI clock
gate at every edge, although the gate passes every other one, which only the SDC gives. ``clk_axi_out`` also gets an
arc from the falling edge of ``core_clk`` with a negative delay (about -587 ps in run 24b). The SRAMs
(``fakeregfile_128x64``) have no layout in the GDS. In the block's GDS, the kit and via cells that both levels
use hold their shapes twice at the same places, since the tile's GDS brings its own copy of each. The drawing
is the same.

``make ir-maps`` draws the static drop of each rail from the whole sign-off runs into ``runs/img/``
(``ir-qdb-VDD.png``, ``ir-qdb-VDD_SE.png``, ``ir-qdb-VSS.png``, ``ir-qdb_tile-VDD_SE.png``,
``ir-qdb_tile-VSS.png``). Each picture names its run.

Supplies and UPF
----------------

VDD feeds the top level and both SRAMs and is always on. VDD_SE feeds the eight tiles and is switched by the
package regulator, with no switch on the die. VSS is shared. Bumps are at a 50 um pitch, VDD_SE over the
tiles and VDD over the band. The block's grid uses M8 and M9, and signals use M1 to M7.

The bumps stand on one array of 14 columns by 3 rows, counted from the block's south-west corner. The supply
and VSS alternate along every row and column. The drop analysis feeds each rail at these sites alone (Top
floorplan, section Power grid).

==============  ===========================================================================================
Figure          Value
==============  ===========================================================================================
Columns         x = 12.184 + 50 i um, i = 0 to 13
Rows            y = 25.895 and 75.895 um over the tiles, 125.895 um over the band
Pad             16 um, on the M9 straps
VDD             7 bumps, on the band row's sites of odd column
VDD_SE          14 bumps, on the sites over the tiles whose column plus row is odd (row 0 at y = 25.895 um)
VSS             21 bumps, on the other sites
==============  ===========================================================================================

``upf/qdb.upf`` (UPF 2.1, ``qdb/qdb.upf`` in the hand-off) states the power intent:

==============  ===========  ================================  ===================================
Domain          Supply set   Elements                          Power states
==============  ===========  ================================  ===================================
PD_VDD          SS_VDD       the top, both SRAMs, the clamps   ON
PD_VDD_SE       SS_VDD_SE    ``u_tile0`` to ``u_tile7``        ON, OFF (simstate CORRUPT)
==============  ===========  ================================  ===================================

Isolation is done by the clamps in the RTL. Each tile has two strategies at the parent, on its isolation
signal ``clamp[t]`` (active high) and the supply set SS_VDD, each naming its clamp cells with ``-instance``:
``ISO_TILE<t>_LOW`` clamps every output but ``t_idle`` to 0 with AND2 cells, and ``ISO_TILE<t>_HIGH`` clamps
``t_idle`` to 1 with an OR2. ``make upf-check`` holds the UPF and the netlist to each other (Structural
checks, section UPF).

