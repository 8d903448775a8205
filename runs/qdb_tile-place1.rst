qdb_tile place1 to place3: port registers fenced at the north edge
==================================================================

Placement of ``qdb_tile`` at QDEPTH 12: outline 68.04 x 92.88 um from the cell area at 58%, 473 pins on the
north edge, scan swap at the floorplan, timing-driven global placement, chains stitched after it, then
resizing and detailed placement. Timing at SS and FF with 5% derates and 35 ps (setup) and 10 ps (hold)
uncertainty, ideal clocks and placement parasitics. Commands: ``make qdb_tile-place``,
``make qdb_tile-report STAGE=place``, ``make qdb_tile-picture STAGE=place``.

place1
------

Timing and routing demand were clear: worst setup slack +83.7 ps at SS, worst hold +12.5 ps at FF, no
global-route overflow. The picture, however, showed the dispatch registers well inside the tile. Tracing each
output port back through its buffers to its register gave:

::

   d_data     n=256 mean dx 1.6 mean depth 11.9 max depth 36.0
   d_valid    n=  4 mean dx 15.9 mean depth 49.7 max depth 51.7
   t_backlog  n= 16 mean dx 2.0 mean depth 39.0 max depth 67.6
   t_idle     n=  1 mean dx 2.7 mean depth 69.0 max depth 69.0
   tc_valid   n=  1 mean dx 1.6 mean depth 56.0 max depth 56.0

(depth: distance below the north edge in um; dx: distance along the edge from the register to its pin.)
The placer pulls a port register towards its many inner loads and sources against the one net to its pin.
A register 50 to 70 um from its pin spends 30 to 40 ps of the port budget in wire and moves the register's
clock arrival away from the other port registers, which the top's budgets count on.

Fix: ``flow/qdb_tile/port_fence.tcl`` (before global placement) finds the port registers by tracing every
port through buffers and inverters, and inputs also through the reset gate, and puts them in an exclusive
region along the north edge of the core, sized for their area at 60% density. ``rst_n`` reaches 906
registers through its gates and is left out by the rule that a port with more than eight registers is a
control net.

place2
------

::

   [INFO FLW-0920] 639 port registers fenced in the top 22 rows (5.94 um)
   d_data     n=256 mean dx 1.4 mean depth 4.9 max depth 6.9
   d_valid    n=  4 mean dx 14.2 mean depth 6.1 max depth 6.9
   t_backlog  n= 16 mean dx 1.6 mean depth 6.4 max depth 6.9
   t_idle     n=  1 mean dx 0.1 mean depth 5.8 max depth 5.8

place3
------

The shared pins were reordered to bring ``core_clk`` near the middle of the edge (index 249 of 473), and the
clock port's driving cell became BUFx4_ASAP7_75t_L like every other input. The early sign-off on a
configuration with the port budgets (below) then passed.

Results
-------

=================================  ========  ========  ========
Figure                             place1    place2    place3
=================================  ========  ========  ========
Worst setup slack, SS (ps)         +83.7     +94.1     +65.0
Worst hold slack, FF (ps)          +12.5     +12.6     +12.7
TNS (ps)                           0         0         0
Global-route overflow              0         0         0
Cells (no taps)                    20,066    20,075    20,062
Cell area (um2)                    3,448.2   3,448.6   3,448.1
Utilisation                        57.7%     57.7%     57.7%
SLVT share                         2.4%      2.4%      2.4%
Deepest output port register (um)  69.0      6.9       6.9
=================================  ========  ========  ========

The worst setup path of place3 starts at ``tc_ready`` (600 ps input delay) and ends at the clock gate enable
of a completion FIFO entry, ``u_cmpl.g_fifo[0].u_fifo.u_behind.g_entry[11].u_gate.u_icg/ENA``: input buffer,
then eight gates and a repair buffer of the pop and push logic, 434.5 ps from the pin, slack +65.0 ps. The first setup paths of
every run are of this kind; the tile's logic paths (core pick, queue read mux) have more slack.

Congestion after place3, from a global route of the placed cells::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              136558         49904           36.54%             0 /  0 /  0
   M3              216324         86462           39.97%             0 /  0 /  0
   M4              166066         12532            7.55%             0 /  0 /  0
   M5              159649         12672            7.94%             0 /  0 /  0
   M6              108444             9            0.01%             0 /  0 /  0

Early sign-off
--------------

``signoff run signoff/qdb_tile.toml --early build/qdb_tile/results/asap7/qdb_tile/base/3_place.odb --out
build/signoff-tile-early`` fails ``sdc``: the configuration has no ``[[timing.port]]`` entries, so every port
delay, driver and load is reported as given by no budget. The same run on a copy of the configuration with
the tile's port budgets added (``build/signoff-tile-trial/qdb_tile.toml``) gives SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed (20 of 20 sdc items). Not run here: routing, extraction,
clock tree, and the checks that need them.

place4
------

The placement under run cts4 (and place5 under cts5: +65.7 ps, +12.9 ps) (chains ordered by clock net, M6 straps at 5.4 um, clock wires estimated on M5):
worst setup slack +64.3 ps at SS, worst hold +13.0 ps at FF, TNS 0, no global-route overflow, 20,062 cells,
3,448.1 um2, 57.7%, SLVT 2.4%. The early sign-off results above hold for this database too.
