# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

The block is **not signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run (final12,
commit `11cd4ed`, `--record`, figures in `runs/signoff.csv`). The top `qdb` is routed and has its GDS (run 22:
run 21, flow of commit `1c7ebd9`, with the clean stage of commit `b972bc6`). In a whole sign-off run of run 22
(not recorded), 24 checks pass (slack, clocks, electrical, lvs, ir, gatesim and the others listed below);
routing (1 corner-spacing miss on M2) and drc (1 M2.S.6 marker at the same spot) do not, each on the pending
list; rtl and levels had not ended when that run was stopped. The last recorded whole sign-off run of the top
is run 19b's (SIGNOFF OPEN, 26 passed). The block as a whole is open.

The RTL is frozen at commit `8627d9b`, with the distribution channel's pin order `flow/qdb/pin_order.txt`
(last changed at `da987e0`). A later RTL change must cite the report, review row or failing test that calls
for it.

## Targets and results

Tile figures are from run final12 (commit `11cd4ed`) and its whole sign-off run; top figures from run 22
(runs/qdb-run22.rst) and its whole sign-off run, from run 21 (flow of commit `1c7ebd9`) and its partial
sign-off run (runs/qdb-run20.rst, which records runs 20, 20b and 21), or from run 19b (flow of commit `6a99ebd`) and its whole sign-off run (runs/qdb-run19.rst), as the table
says. Run records are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | sign-off bench, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | whole sign-off runs (run 19b, final12) |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | whole sign-off runs (survivors in doc/mutants.rst) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,895 synthesised, 23,801 in the final netlist | final12 |
| Top cells | about 18,000 | 27,560 synthesised (limit 36,000), 39,449 placed in the final database (tiles and SRAMs as macros; 6,735 hold buffers added after routing) | run 19b; run 21 adds 46 hold buffers and 9 slew buffers in its fix round |
| Placed instances in all | about 194,000 | 197,127 cells at both levels by sign-off's count (all_levels_cells); 229,857 placed (8 x 23,801 plus 39,449) | final12, run 19b |
| Tile setup / hold slack | met | +8.5 ps at SS / +3.0 ps at FF | whole sign-off run of qdb_tile (SIGNOFF PASS) |
| Tile clock slew | at most 60 ps | 49.7 ps at TT | whole sign-off run of qdb_tile |
| Top setup / hold slack, routed | met | setup +23.5 ps at SS; hold +8.5 ps at FF (shift), +10.4 ps at FF (func), every item met; run 22: 36 of 36 slack items met | partial sign-off run of run 21, whole sign-off run of run 22 (run 19b: setup -18.4 ps, hold -24.3 ps at FF) |
| Top global-route overflow | 0 | 0 | run 21, both routings of the routed step |
| Top detailed routing | no violation | first round 0 violations; fix round 10 left on M2 after 64 passes; clean stage rounds 1 and 2: 4 left each | run 21 (runs/qdb-run20.rst), run 22 (runs/qdb-run22.rst) |
| Top routing check, LVS | clean | routing OPEN: 1 corner-spacing miss on M2 (run 21: 118 and 2 shorts); lvs PASS | whole sign-off run of run 22 |
| Top DRC | clean | FAIL: 1 marker of M2.S.6 at 232.97 113.00 um, the routing check's miss | whole sign-off run of run 22 |
| Top clock slew, port skew | 60 ps, 58.8 ps | clock slew 49.8 ps at TT; port skew 57.2 ps at SS, 0 of 3,430 port registers over | partial sign-off run of run 21 (run 19b: 74.7 ps) |
| Top static IR drop | 2.4% at 1 x | VSS 1.57% at SRAM R (11.0 mV), VDD 1.19%, VDD_SE 0.15% | sign-off run of qdb, run 19b |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.396% + 0.146% = 0.542% | `make ir-sum`, runs/ir-sum.log |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.40% (VDD), 0.36% (VSS) | whole sign-off run of qdb_tile |
| Top power, peak workload | (none) | 37.79 mW, the eight tiles included | sign-off run of qdb, run 19b |
| Tile power, peak workload | (estimate 15 mW) | 2.00 mW | whole sign-off run of qdb_tile |
| Outline ratio | about 5:1 | 3.95:1 (610.6 x 154.2 um) | `make floorplan-check`, run 15 |
| Tile utilisation | 58% at the start | 60.6% routed (4,087.2 of 6,741.5 um2) | final12 |
| SLVT share | at most 28% | tile 3.4%, top 5.2% (final databases, final12 and run 21) | `make qdb_tile-vt`, `make qdb-vt` |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 241.3 to 312.0 ps routed (early to late) plus the tile's own 135-208 ps, about 390-500 ps | run 22, `scripts/clock_arrivals.tcl` (runs/qdb-run22-arrivals.txt) |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 chains, top 6 of 766; SCAN PASS on the final netlists of run 22 (70 chains), runs/sims-scan.log | `make scan-check`, `make scan-sim` |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS on the final netlists of run 22 and final12 | `make iso-sim`, runs/sims-iso.log |
| Flat timing, both levels | reported against hierarchical | 18 views of run 22, every one met: flat func SS setup +22.9 ps, FF hold +3.0 ps in func and shift, inside the tiles (the top alone +10.4 ps in func, +8.5 ps in shift); crossing into the tiles setup +57.0 ps at SS, hold +6.3 ps in shift at FF | `make flat-timing`, runs/sims-flat-timing-final.log |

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
  run 18), with feeders for late register leaves (`flow/qdb/clock_balance.tcl`); 57.2 ps after the routed
  step (run 21).
- Top routed step: the clock's nets keep their wires when the top is routed again after the routed sessions
  (held as special wires while the router runs, `flow/qdb/eco_route.tcl`), and a fix round at a 10 ps hold
  margin is routed with every other net held. Top slack, clocks and electrical pass in the partial sign-off
  runs of runs 20b and 21 (run 19b: setup -18.4 ps, hold -24.3 ps at FF, port skew 74.7 ps, slew at 1 pin).
- Top whole sign-off run on run 19b (`--record`): lock, design, bench, coverage, mutants, gatesim, size, equiv,
  structure, crossings, placement, macros, grid, routing, power, ir (VSS 1.57% with M8 straps every 5.4 um),
  drc, lvs, corners, parasitics, sdc, constrained, exceptions, rtl (3,406 s), levels and goals pass. Verdict
  SIGNOFF OPEN: every failing item is on the pending list.
- Top clean stage (`make qdb-clean-routed`, `flow/qdb/eco_corner.tcl`, `flow/qdb/eco_free.tcl`): corner-spacing
  patches where the router left convex corners too close to held nets, and routing rounds for shorts and
  markers without a clear patch. Run 22: routing check from 118 corner-spacing misses and 2 shorts (run 21) to
  1 corner-spacing miss; lvs passes.
- Isolation proof, scan shift and reset X check on the final netlists of run 22 and final12
  (runs/sims-*.log); flat timing of all 18 views, every one met (runs/sims-flat-timing-final.log); VDD_SE drop sum 0.542%
  (runs/ir-sum.log).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.

Open (signoff/pending holds each with its figure):
- Top routing and drc (run 22): 1 corner-spacing miss on M2 (`_06686_` to `_15256_`), which the clean stage's
  last round made by routing `_06686_` again and could not patch clear of other nets. The detailed router does
  not check corner spacing against held nets (special wires while it runs). Since `8e517a7` the nets on ports
  are held too (a third round by hand on run 22 so held: routing check PASS); run 23 runs that flow from an
  empty build.
- Run 22's whole sign-off run did not end rtl and levels, and was not recorded; its reports were lost with
  the build folder when the machine was replaced.
- Port skew 57.2 ps against 58.8 ps leaves 1.6 ps of room; held wires keep their resistance, not their
  coupling to new neighbours.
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
| `make qdb-clean-routed` | the top's clean stage after the routed step: corner-spacing patches and routing rounds (part of `make qdb-final`) |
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
