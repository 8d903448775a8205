# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

The block is **not signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run (final12,
commit `11cd4ed`, `--record`, figures in `runs/signoff.csv`). The top `qdb` is routed and has its GDS (run 19b,
flow of commit `6a99ebd`); its whole sign-off run (`--record`) leaves slack (setup -18.4 ps at SS, hold -11.5 ps
at TT and -24.3 ps at FF), clocks (port skew 74.7 ps) and electrical (324.1 ps of slew at 1 pin) open; ir,
gatesim, drc, lvs, routing, rtl, equiv and the other checks listed below pass. Run 19, the same placement and
tree routed once, had port skew 54.9 ps (met), setup -16.2 ps at 1 endpoint and hold -8.7 ps at FF. The block
as a whole is open.

The RTL is frozen at commit `8627d9b`, with the distribution channel's pin order `flow/qdb/pin_order.txt`
(last changed at `da987e0`). A later RTL change must cite the report, review row or failing test that calls
for it.

## Targets and results

Tile figures are from run final12 (commit `11cd4ed`) and its whole sign-off run; top figures from run 19b
(flow of commit `6a99ebd`) and its whole sign-off run (runs/qdb-run19.rst, which records runs 19 and 19b) unless
the table says otherwise. Run records are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | sign-off bench, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | whole sign-off runs (run 19b, final12) |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | whole sign-off runs (survivors in doc/mutants.rst) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,895 synthesised, 23,801 in the final netlist | final12 |
| Top cells | about 18,000 | 27,560 synthesised (limit 36,000), 39,449 placed in the final database (tiles and SRAMs as macros; 6,735 hold buffers added after routing) | run 19b |
| Placed instances in all | about 194,000 | 197,127 cells at both levels by sign-off's count (all_levels_cells); 229,857 placed (8 x 23,801 plus 39,449) | final12, run 19b |
| Tile setup / hold slack | met | +8.5 ps at SS / +3.0 ps at FF | whole sign-off run of qdb_tile (SIGNOFF PASS) |
| Tile clock slew | at most 60 ps | 49.7 ps at TT | whole sign-off run of qdb_tile |
| Top setup / hold slack, routed | met | setup -18.4 ps at SS (15 endpoints); hold -11.5 ps at TT, -24.3 ps at FF (scan links), in func and shift | sign-off run of qdb, run 19b (run 19, routed once: setup -16.2 ps, hold -8.7 ps at FF) |
| Top global-route overflow | 0 | 0 | run 19b, routing after the hold sessions |
| Top detailed routing | no violation | 0 violations (408,651 um) | run 19b, routing after the hold sessions |
| Top DRC, LVS, routing check | clean | PASS (deck on 199 of 992 windows), PASS, PASS (0 router violations) | sign-off run of qdb, run 19b |
| Top clock slew, port skew | 60 ps, 58.8 ps | clock slew met (50.3 ps at TT); port skew 74.7 ps at SS at 138 of 3,430 port registers (run 19, the same tree routed once: 54.9 ps, met) | sign-off run of qdb, run 19b; partial run of run 19 |
| Top static IR drop | 2.4% at 1 x | VSS 1.57% at SRAM R (11.0 mV), VDD 1.19%, VDD_SE 0.15% | sign-off run of qdb, run 19b |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.396% + 0.146% = 0.542% | `make ir-sum`, runs/ir-sum.log |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.40% (VDD), 0.36% (VSS) | whole sign-off run of qdb_tile |
| Top power, peak workload | (none) | 37.79 mW, the eight tiles included | sign-off run of qdb, run 19b |
| Tile power, peak workload | (estimate 15 mW) | 2.00 mW | whole sign-off run of qdb_tile |
| Outline ratio | about 5:1 | 3.95:1 (610.6 x 154.2 um) | `make floorplan-check`, run 15 |
| Tile utilisation | 58% at the start | 60.6% routed (4,087.2 of 6,741.5 um2) | final12 |
| SLVT share | at most 28% | tile 3.4%, top 5.2% (final databases, final12 and run 19b) | `make qdb_tile-vt`, `make qdb-vt` |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 238.4 to 311.6 ps routed (early to late; 256.7 to 292.1 ps midway) plus the tile's own 135-208 ps, about 390-500 ps | run 19b, `scripts/clock_arrivals.tcl` (runs/qdb-run19b-arrivals.txt) |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 chains, top 6 of 766; SCAN PASS on the final netlists of run 19b (70 chains), runs/sims-scan.log | `make scan-check`, `make scan-sim` |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS on the final netlists of run 19b and final12 | `make iso-sim`, runs/sims-iso.log |
| Flat timing, both levels | reported against hierarchical | 18 views of run 19b: flat equals the top with the tile's Liberty in every view (func SS setup -18.4 ps, TT hold -11.5 ps, FF hold -24.3 ps, as sign-off); crossing into the tiles setup met at every corner (+31.2 ps at SS), hold -3.3 ps in shift at FF; tile alone met | `make flat-timing`, runs/sims-flat-timing-final.log |

## Closed and open

Closed:
- Interface, Specification, Design review table and integration notes (doc/, spec/).
- RTL of both levels at full size, QDEPTH 15 from the first synthesis; frozen at `8627d9b`.
- Reference model (42 pytest cases); testbench of 12 runs at both levels, with coverage and mutants.
- Tile: synthesis to GDS, views for the top one corner a session, SIGNOFF PASS in a whole sign-off run of both
  modes at SS, TT and FF, DRC and LVS included (final12).
- Top: synthesis to GDS (runs 17 to 19b) with the flow's own hooks: clock tree by script (tile trunk over pairs
  of tile pins, register leaves cut by span, feeders for late leaves, SRAM leaf buffers), setup repair in the
  flow, hold repair in one mode and corner a session after the tree and after routing, then routing again (Top
  floorplan document, Clocking and Hold repair).
- Top SDC: slew limit of 320 ps on every pin, the tiles' inputs included, which the tile's Liberty does not
  limit. Run 18 had 414 tile inputs over it (up to 831.6 ps), and flat timing then missed setup into the tiles
  by 123.0 ps where the hierarchical sign-off did not; with the limit, flat and hierarchical timing agree in
  every view (run 19b).
- Top port skew met once routed: 54.9 ps at SS against 58.8 ps (run 19, partial sign-off run; 107.5 ps in
  run 18), with feeders for late register leaves (`flow/qdb/clock_balance.tcl`).
- Top whole sign-off run on run 19b (`--record`): lock, design, bench, coverage, mutants, gatesim, size, equiv,
  structure, crossings, placement, macros, grid, routing, power, ir (VSS 1.57% with M8 straps every 5.4 um),
  drc, lvs, corners, parasitics, sdc, constrained, exceptions, rtl (3,406 s), levels and goals pass. Verdict
  SIGNOFF OPEN: every failing item is on the pending list.
- Isolation proof, scan shift and reset X check on the final netlists of run 19b and final12
  (runs/sims-*.log); flat timing of all 18 views (runs/sims-flat-timing-final.log); VDD_SE drop sum 0.542%
  (runs/ir-sum.log).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.

Open (signoff/pending holds each with its figure):
- Top slack (run 19b): setup -18.4 ps at SS at 15 endpoints; hold -11.5 ps at TT (24 endpoints) and -24.3 ps at
  FF (53) on scan links, in func and shift. The routed sessions repair against the route stage's clock wires,
  and `flow/qdb/eco_route.tcl` then routes the clock again with every other net: the clock arrivals move by up
  to 30 ps. Run 19, the same placement and tree routed once, had setup -16.2 ps at 1 endpoint and hold -8.7 ps
  at FF.
- Top clocks (run 19b): port skew 74.7 ps at SS against 58.8 ps at 138 port registers, for the same reason: the
  same tree gave 54.9 ps in run 19. Keeping the clock's wires while routing again failed in the detailed router
  (DRT-0206, with or without its cells locked), an ECO round with incremental routing reached 839,277
  violations at 60% of the detailed router's first pass, and clock nets at double width and spacing slowed the
  route stage's detailed routing past 50 minutes (tests in runs/qdb-run19.rst). Clock slew is met.
- Top electrical (run 19b): 324.1 ps of slew against 320 ps at 1 pin (`u_tile0/tq_data[61]`), after routing
  again.
- The routed FF sessions add about 6,700 hold buffers (run 19b), on the ports into the tiles, whose inputs hold
  75 to 88 ps at FF. Trunk repeaters (`TILE_CLOCK_REPEAT`) were tried at the tree stage only.
- The tile's Liberty (write_timing_model) gives scalar setup and hold values at its inputs, taken at an ideal
  input slew, and no slew limit; the top's SDC limit bounds the slew, and flat timing agrees, but the views
  still ignore input slew up to 320 ps.
- Top: insertion through a tile is about 390 to 500 ps at SS against 350 ps (run 19b, routed): the clock pins
  are at the middle of a 610 um strip, and the tile's own tree takes 135 to 208 ps.
- Top: outline ratio against about 5:1. The tile is 104.22 um tall, and the upright SRAMs need a band of
  44.55 um; turned by R90 they fit a band of 30.24 um, but the router found no access to their pins.
- Review row P-3: consecutive rows of regions can share a slot 16 visits back.
- Mutants that survive (doc/mutants.rst): each was read to change nothing that the Interface defines.
- No release run was started: the top does not sign off.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing test, which `.ci/run` calls: model test, sign-off lock, design, bench and mutants at both levels, tile flow through placement, early sign-off at both levels, UPF, scan and floorplan checks and their self-test |
| `make qdb_tile-final`, `make qdb-place` | the flow of one level up to a stage (synth, floorplan, place, cts, route, final) |
| `make qdb_tile-views` | the tile's LEF and Liberty for the top, one corner per session |
| `make qdb_tile-early`, `make qdb-early` | `signoff run --early` on the level's placed database or netlist |
| `make qdb-hold-placed`, `make qdb-hold-routed` | the top's hold repair one mode and corner a session, and routing again after it (part of `make qdb-final`) |
| `make signoff` | every result from committed files: both levels to GDS, a whole sign-off run of each, the netlist simulations, flat timing and the VDD_SE drop sum |
| `make iso-sim`, `scan-sim`, `xprop-sim`, `flat-timing` | the project's netlist simulations and flat timing |
| `make upf-check`, `scan-check`, `floorplan-check`, `check-selftest` | the project's structural checks |
| `scripts/run_excerpts.sh RUN` | excerpts of the top's last whole sign-off run and its routing log (verdicts, worst paths, congestion, figures) |
| `ARRIVAL_CORNER=SS ... sta -exit scripts/clock_arrivals.tcl` | the top's tile clock pin arrivals and register mean from the final netlist and sign-off extraction (usage in the file) |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `qdb_pkg.sv` holds QDEPTH |
| `tb/` | the testbench, the SRAM model and the netlist simulations |
| `model/` | the reference model and its tests |
| `spec/`, `doc/` | Specification, Interface, Design review, floorplans, checks, simulations, integration notes |
| `flow/` | constraints and ORFS hooks per level, shared flow frame |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run tables, run records, layout pictures |
| `designs/` | design files of both levels |
