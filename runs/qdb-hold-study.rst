qdb hold study: the hold buffers of the routed FF session
=========================================================

The routed FF session (func, FF) adds most of the top's hold buffers: 5,106 in run 17, 6,651 in run 19b and
6,257 in run 24. This study takes them apart on a copy of run 24b's build (tile final13). Run 24b's routed
step is run 24's, so the route stage's database ``5_3_fillcell.odb``, the session databases and
``4_1_cts.odb`` are those of run 24, and ``6_final.odb`` is run 24b's. Every figure below was read at FF in
func mode with sign-off's constraints (``SIGNOFF_MODE=func``), the BC kit libraries (LVT, SLVT), the
register file's typical view and the tile's fast view of final13.

Scripts (re-runnable, commands in their first lines):

- ``scripts/hold_study.tcl``: endpoint counts by kind, clock arrivals, worst paths into tile inputs. Parasitics as
  ``flow/qdb/eco.tcl`` extracts them (routed), placement estimates (placed), or a SPEF.
- ``scripts/hold_buffers.tcl``: where a session's new cells go, by the kind of pin that their chain reaches.
- ``scripts/hold_boundary.tcl``: hold through each tile input, flat or with the tile's Liberty, on the netlists and
  SPEF that ``scripts/flat_timing.tcl`` reads.
- ``scripts/hold_drift.tcl``: change of each endpoint's slack between two tables of ``hold_study.tcl``.
- ``scripts/tile_view_slew.tcl``: the tile's Liberty as ``flow/qdb_tile/views.tcl`` writes it, at given input
  slews.

Where the buffers go
--------------------

``hold_study.tcl`` on ``5_3_fillcell.odb``, parasitics extracted as in the routed sessions, finds what the
session found (``RSZ-0046``: 4,627 endpoints under the margin, worst -19.4 ps). Most of them are scan links,
not tile inputs:

===============  ==========  ===========  ===========  ==============================
Endpoint         Under 0 ps  Under 10 ps  Under 25 ps  Placed top (4_1_cts), under 25
===============  ==========  ===========  ===========  ==============================
Register SI               3           90        4,023                           4,041
Tile input              278          321          382                             267
Register D                4           13          146                             235
Register file            36           42           70                              66
Clock gate ENA            0            0            6                               3
Output port               0            0            0                              16
All                     321          466        4,627                           4,628
===============  ==========  ===========  ===========  ==============================

On the placed top (placement estimates) 177 endpoints are under 0 ps and 372 under 10 ps, none of them a tile
input; the worst tile input there is +10.7 ps (``cmpl_valid[20]`` to ``u_tile5/c_valid[0]``). SI pins are timed
in func as well: with ``scan_en`` held at 0 by case analysis, OpenSTA still checks hold at them.

``hold_buffers.tcl`` on the session's databases (``5_9_hold_routed_func_slow.odb`` before,
``5_9_hold_routed_func_fast.odb`` after): of the 6,257 new buffers, 4,647 reach SI pins only, 249 more reach
SI pins and logic, 1,106 reach tile inputs only, and 255 reach other logic, register D pins or the register
files.

Hold into the tile inputs
-------------------------

All 278 tile inputs under 0 ps on ``5_3_fillcell.odb`` are on tiles 0 to 3 (worst -12.3 to -19.4 ps); tiles
4 to 7 have +19.4 to +23.7 ps. Every one starts at a port (``cmpl_data`` 270 under 25 ps, ``scan_in`` 48,
``cmpl_valid`` 19, ``disp_credit`` 17); paths from top registers into tile inputs are +4.3 ps at worst.
The 20 worst (slack; start: the reference register's early arrival; data delay in the top; arrival; tile pin
clock, late; uncertainty; the tile's hold value, all in ps)::

  PATH  -19.4  266.5   18.8  285.3  209.3   9.9  85.4  cmpl_data[64] -> u_tile1/c_data[0]
  PATH  -19.1  266.5   19.0  285.5  209.3  10.0  85.3  cmpl_data[66] -> u_tile1/c_data[2]
  PATH  -18.2  266.5   20.4  286.9  209.3  10.0  85.8  cmpl_data[65] -> u_tile1/c_data[1]
  PATH  -17.9  266.5   19.8  286.3  209.3  10.0  84.9  cmpl_data[71] -> u_tile1/c_data[7]
  PATH  -17.9  266.5   18.7  285.2  208.3  10.0  84.8  cmpl_data[11] -> u_tile0/c_data[11]
  PATH  -17.6  266.5   18.9  285.4  209.3  10.0  83.7  cmpl_data[70] -> u_tile1/c_data[6]
  PATH  -17.3  266.5   20.8  287.3  209.3   9.9  85.4  cmpl_data[67] -> u_tile1/c_data[3]
  PATH  -17.3  266.5   18.2  284.7  208.3  10.0  83.7  cmpl_data[6] -> u_tile0/c_data[6]
  PATH  -16.1  266.5   22.7  289.2  209.3  10.0  86.0  cmpl_valid[5] -> u_tile1/c_valid[1]
  PATH  -15.7  266.5   22.0  288.5  208.3  10.0  85.8  cmpl_data[1] -> u_tile0/c_data[1]
  PATH  -15.0  266.5   22.5  289.0  208.3  10.0  85.7  cmpl_data[27] -> u_tile0/c_data[27]
  PATH  -14.9  266.5   21.9  288.4  208.3  10.1  84.9  cmpl_data[7] -> u_tile0/c_data[7]
  PATH  -14.6  266.5   20.0  286.5  205.1  10.0  86.0  cmpl_data[133] -> u_tile2/c_data[5]
  PATH  -14.5  266.5   20.6  287.1  205.1  10.0  86.5  cmpl_data[136] -> u_tile2/c_data[8]
  PATH  -14.2  266.5   23.0  289.5  208.3  10.0  85.4  cmpl_data[3] -> u_tile0/c_data[3]
  PATH  -14.2  266.5   19.7  286.2  209.3   9.9  81.1  cmpl_data[117] -> u_tile1/c_data[53]
  PATH  -14.1  266.5   19.5  286.0  209.3  10.0  80.9  cmpl_data[78] -> u_tile1/c_data[14]
  PATH  -14.0  266.5   19.0  285.5  209.3   9.9  80.3  cmpl_data[114] -> u_tile1/c_data[50]
  PATH  -13.9  266.5   23.7  290.2  209.3   9.9  84.8  cmpl_data[75] -> u_tile1/c_data[11]
  PATH  -13.8  266.5   20.2  286.7  205.1  10.0  85.4  cmpl_data[140] -> u_tile2/c_data[12]

Three paths taken apart (ps). The reference register is ``u_picker.g_tile[7].u_sent.g_entry[1].value[0]``,
whose early arrival is 19.4 ps before the registers' mean of 285.9 ps:

=====================  ========================  ========================  ========================
Part                   ``cmpl_data[64]``         ``scan_in[18]``           ``u_regs.cfg_addr[2]``
=====================  ========================  ========================  ========================
Launch                 266.5 (reference, early)  266.5 (reference, early)  266.6 (register clock)
Input delay -min       0                         0                         none
Data delay in the top  18.8 (``input763``)       25.7 (``input943``)       41.0 (QN 35.0, INVx4)
Data arrival           285.3                     292.2                     307.6
Tile pin clock, late   209.3 (``u_tile1``)       209.3 (``u_tile1``)       208.3 (``u_tile0``)
Uncertainty            10.0                      10.0                      10.0, reconvergence -3.9
Liberty hold value     85.4 (``c_data[0]``)      80.6 (``scan_in[*]``)     88.8 (``cfg_addr[*]``)
Required               304.6                     299.8                     303.3
Slack                  -19.4                     -7.6                      +4.3
=====================  ========================  ========================  ========================

Clock arrivals at FF and SS (``hold_study.tcl``, early to late). The tile's own mean register latency comes
from ``tile_view_slew.tcl`` on final13: 114.2 ps at FF and 170.4 ps at SS with an ideal clock slew, 121.1 ps
at FF with 50 ps and 184.3 ps at SS with 57 ps:

=====================================  =================  =================  ===================  ==================
Database, corner                       Registers' mean    Tiles 0 to 3 pins  Tiles 4 to 7 pins    Reference, early
=====================================  =================  =================  ===================  ==================
``4_1_cts``, SS, placement estimate    464.0              241.3 to 283.5     257.3 to 301.3       453.0
``4_1_cts``, FF, placement estimate    285.6              160.7 to 188.0     172.0 to 200.6       284.9
``5_3_fillcell``, SS, extracted        457.8              259.9 to 307.2     237.8 to 280.6       426.3
``5_3_fillcell``, FF, extracted        285.9              176.8 to 209.3     154.0 to 182.5       266.5
``6_final``, SS, sign-off SPEF         469.1              254.0 to 294.2     249.0 to 288.7       447.4
``6_final``, FF, sign-off SPEF         294.0              172.3 to 199.5     163.8 to 190.5       281.5
=====================================  =================  =================  ===================  ==================

On the final database the tile registers (pin mid-arrival plus the tile's latency at 57 ps and 50 ps of clock slew,
the same for every tile) land 10 to 18 ps before the top registers' mean at SS and 3 to 14 ps after it at FF. The
tile trunk carries more wire delay than the register tree with its five BUFx12 delay buffers, and wire delay does
not shrink at FF. On the route stage's database the west half of the tile trunk (``wire7191``,
``clkbuf_tiles_1_0``, ``clkbuf_tiles_0_0``, ``clkbuf_tiles_0_1``) brings tiles 0 to 3 about 25 ps after tiles 4 to
7 at both corners, where the placement estimate had them 12 ps (FF) to 17 ps (SS) before. The routed tile 1 pin at
FF has 77 ps of wire delay in its 209.3 ps (18.1, 21.2, 16.6 and 21.4 ps on the four legs from the
root buffer). Tiles 0 to 3
then land about 30 ps after the mean at FF, tiles 4 to 7 about 1 ps after, and the port launch is the reference's
early arrival, 19.4 ps before the mean. The routed step itself moved these arrivals again: on ``6_final.odb`` the
west pins are 9 to 11 ps earlier and the reference 15 ps later than on ``5_3_fillcell.odb``, with the clock's wires
held.

Tile Liberty against flat timing
--------------------------------

``hold_boundary.tcl`` at func FF on the final netlists (run 24b, final13) and sign-off's SPEF, flat and with
the tile's Liberty (``top``). Flat, the input delays' reference is a tile register
(``u_tile4/...g_entry[4].value[36]``, early arrival 277.6 ps), and with the Liberty a top register
(``u_scoreboard.allocated[24]``, 273.4 ps). For paths from ports, the difference of the references (4.2 ps)
is taken out:

========================  =====================  =========  =====  ==================
Tile input                Start                  With view  Flat   View against flat
========================  =====================  =========  =====  ==================
``u_tile7/c_data[51]``    ``cmpl_data[499]``     +21.1      +16.5  8.8 ps optimistic
``u_tile6/c_data[12]``    ``cmpl_data[396]``     +22.4      +13.1  13.5 ps optimistic
``u_tile7/scan_in[2]``    ``scan_in[64]``        +21.4      +15.5  10.1 ps optimistic
``u_tile7/d_credit[2]``   ``disp_credit[30]``    +21.8      +16.8  9.2 ps optimistic
``u_tile3/tq_data[56]``   ``u_picker`` register  +37.4      +33.7  3.7 ps optimistic
``u_tile4/tc_ready``      ``u_merge`` register   +55.1      +46.8  8.3 ps optimistic
``u_tile0/cfg_wdata[0]``  ``u_regs`` register    +43.3      +28.2  15.1 ps optimistic
========================  =====================  =========  =====  ==================

Whole views: flat func FF hold +8.5 ps, crossing into the tiles +13.1 ps (``input619/Y``); with the Liberty
+17.0 ps. The tile's Liberty is not pessimistic. Its hold values are taken with no derate: for
``c_data[46]`` the tile alone gives clock 120.0 ps (late, derated 1.05), data 39.3 ps (early, 0.95), register
hold 6.6 ps, and 120.0 / 1.05 - 39.3 / 0.95 + 6.6 = 79.5 ps against the view's 79.44 ps (fall). The view holds
no uncertainty. The values are scalar, so the top does not see the clock pin's slew (36 to 67 ps at FF). Views
written at given slews (``tile_view_slew.tcl``, change of every input's hold value against final13's fast
view):

======================  ===================  ===================
Clock slew at core_clk  Data slew at inputs  Hold values change
======================  ===================  ===================
67 ps                   ideal                +8.3 to +8.4 ps
ideal                   10 ps                -2.8 to -2.3 ps
ideal                   30 ps                -8.1 to -5.2 ps
50 ps                   10 ps                +3.9 to +4.5 ps
======================  ===================  ===================

Writing the views with inputs at the top's slews (50 ps clock, 10 ps data) makes hold into the tiles worse on
``5_3_fillcell.odb``: tile inputs under 0 / 10 / 25 ps 308 / 323 / 512 against 278 / 321 / 382, worst
-23.4 ps.

Cause
-----

- The thousands of buffers are scan links. 4,023 of the 4,627 endpoints under the routed margin of 25 ps are SI
  pins, 4,020 of them at 0 to 25 ps, and 4,647 buffers (74%) go to SI pins only. A scan link is a register's QN to
  the next register's SI, which may sit on another leaf; OCV on the non-common tree leaves it 10 to 25 ps of hold
  slack at FF. Routing again moved the SI endpoints that the session did not touch (slack 25 ps or more on
  ``5_3_fillcell.odb``, 570 of them) by -10.7 ps at worst and +0.2 ps at the median (``hold_drift.tcl``,
  ``5_3_fillcell.odb`` against ``6_final.odb``). Register D endpoints moved by up to -27.2 ps, which the 25 ps
  margin is for.
- The tile inputs take 1,106 buffers (18%) for 382 endpoints. The 278 under 0 ps are ports into tiles 0 to 3: the
  tile registers land after the top registers at FF (3 to 14 ps on the final database, about 30 ps for tiles 0 to 3
  on the route stage's), since the tree is balanced at SS and the tile trunk's wires do not scale with the corner,
  and the routed west half of the trunk came about 25 ps after the east. The port's hold launch is the reference
  register's early arrival, 19.4 ps before the mean at FF, with ``-min 0``.
- The views' scalar input constraints are not the cause. They are optimistic against flat timing by 3.7 to 15.1 ps
  (no derate, ideal clock slew), so a view at a realistic slew needs more buffers, not fewer.

Fix
---

Proposed, not applied to the flow: the routed sessions repair SI pins to a margin of their own,
``QDB_SCAN_MARGIN_routed`` of 10 ps (the fix round's margin), and every other endpoint to 25 ps.
``flow/qdb/frame.mk`` passes it to ``flow/qdb/eco.tcl`` as ``ECO_SCAN_MARGIN`` (and hashes it into the step's
stamp); where it is below the session's margin, ``eco.tcl`` sets a hold false path to every SI pin, repairs at the
margin, removes the false path (``unset_path_exceptions -hold``) and repairs again at the scan margin. Test: run
24's routed func FF session, run again from ``5_9_hold_routed_func_slow.odb`` with the same environment (the copy's
setup-guard list is the fix round's, 167 nets, against the first round's 75), as it stands and with the patch.
Counts at FF after the session, parasitics extracted as in the sessions (nets changed by the session estimated):

==================================  ==============  ======================
Figure                              As it stands    With the scan margin
==================================  ==============  ======================
Buffers inserted                    6,258           1,604 (1,516 + 88)
Buffers reaching SI pins            4,896           107
Buffers reaching tile inputs        1,106           1,106
Nets changed (wires removed)        11,339          2,778
Endpoints under 0 ps                0               0
Endpoints under 10 ps               0               2 (SI, worst +9.3 ps)
Endpoints under 25 ps               98              4,057 (4,023 SI)
Tile inputs under 0 / 10 / 25 ps    0 / 0 / 62      0 / 0 / 24
==================================  ==============  ======================

For the tile inputs, the fix at the cause is the tile trunk's balance on the routed clock: the west half came
about 25 ps late after routing, which the placement estimate did not show. A test of the tree stage's
``TILE_CLOCK_REPEAT`` or of a routing rule on the ten tile trunk nets, judged on the route stage's database,
would show whether the west tiles come back; balancing at FF instead of SS costs setup into the tiles at SS
(flat +22.9 ps in run 24b). The ports' hold launch stays at the reference's early arrival: moving it to the
mean would relax the ports' hold budget.

Not checked
-----------

- The patch's sessions were not routed again, and the shift sessions, the fix round and sign-off were not
  run with it. SI endpoints that routing moves by up to 10.7 ps from 10 ps would come to -0.7 ps; the fix
  round, at 10 ps with its scan-link buffers, is what would mend those.
- No trunk change was tried; the west-east figures of the tile trunk come from one routing (run 24).
- Run 19b's databases were not at hand; its figures are not checked here.
- Writing a view after a timing update in the same session (``mean_clock_arrival`` before
  ``write_timing_model``) moved the clock-to-output arcs by about 7.5 ps against final13's view, while the hold
  values were unchanged; ``tile_view_slew.tcl`` does no such update, and the cause was not looked into.
- Shift mode and TT were not studied.
