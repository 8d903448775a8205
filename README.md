# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

Both levels are **signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run and in a release
run (`--release`), rebuilt from committed files on an empty build (final13, commit `e999efd`, `--record`,
figures in `runs/signoff.csv`). The top `qdb` (run 24b, flow of commit `5ddcf3e` on final13;
runs/qdb-run24.rst) gives SIGNOFF PASS in a whole sign-off run (`--record`, 29 passed) and in a release run
(30 passed), both at commit `9d10fdd`. Two targets of the plan that are not sign-off limits stay open: clock
insertion through a tile (about 385 to 500 ps against 350 ps) and the outline ratio (3.95:1 against about
5:1); see Closed and open.

The RTL is frozen at commit `8627d9b`, with the distribution channel's pin order `flow/qdb/pin_order.txt`
(last changed at `da987e0`). A later RTL change must cite the report, review row or failing test that calls
for it.

## Targets and results

Tile figures are from run final13 (commit `e999efd`) and its whole sign-off run; top figures from run 24b
(flow of commit `5ddcf3e`) and its whole sign-off runs (runs/qdb-run24.rst), or from the earlier runs that the
table names. Run records are in
`runs/`, and each run of either level has a row in `runs/runs.csv` (stage reached, WNS, TNS, worst hold,
overflow, DRC count, cell area, utilisation, cells).

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | sign-off bench, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | whole sign-off runs (run 24b, final13) |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | whole sign-off runs (survivors in doc/mutants.rst) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,895 synthesised, 23,821 placed in the final database | final13 |
| Top cells | about 18,000 | 27,560 synthesised (limit 36,000), 38,914 placed in the final database (tiles and SRAMs as macros; hold buffers after routing included) | run 24b |
| Placed instances in all | about 194,000 | 197,127 cells at both levels by sign-off's count (all_levels_cells); 229,482 placed (8 x 23,821 plus 38,914) | final13, run 24b |
| Tile setup / hold slack | met | +0.8 ps at SS / +8.4 ps at FF | whole sign-off run of qdb_tile, final13 (SIGNOFF PASS) |
| Tile clock slew | at most 60 ps | 55.2 ps at TT | whole sign-off run of qdb_tile |
| Top setup / hold slack, routed | met | setup +45.2 ps at SS; hold +17.0 ps at FF (func and shift), every item met | whole sign-off run of run 24b |
| Top global-route overflow | 0 | 0 | run 24, every routing of the routed step |
| Top detailed routing | no violation | 0 in every routing (route stage, routed step, clean round 1, clock-skew ECO); sign-off counts 0 | runs 24 and 24b (runs/qdb-run24.rst) |
| Top routing check, LVS | clean | routing PASS (run 23: 2 corner-spacing misses on M4; run 21: 118 and 2 shorts); lvs PASS | whole sign-off run of run 24b |
| Top DRC | clean | PASS, 0 markers | whole sign-off run of run 24b |
| Top clock slew, port skew | 60 ps, 58.8 ps | clock slew 44.4 ps at TT; port skew of core_clk 39.0 ps at SS, 40.7 ps at FF (run 24: 60.4 ps at one register, mended by the clock-skew ECO; run 23: clock slew 119.3 ps) | whole sign-off run of run 24b |
| Top static IR drop | 2.4% at 1 x | VSS 1.57% at SRAM R; PASS | whole sign-off run of run 24b (per-rail figures of run 19b: VDD 1.19%, VDD_SE 0.15%) |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.408% + 0.146% = 0.554% | `make ir-sum` on final13 and run 24b, runs/ir-sum.log |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.41% (2.86 mV) | whole sign-off run of qdb_tile, final13 |
| Top power, peak workload | (none) | 37.56 mW, the eight tiles included | whole sign-off run of run 24b |
| Tile power, peak workload | (estimate 15 mW) | 1.99 mW | whole sign-off run of qdb_tile, final13 |
| Outline ratio | about 5:1 | 3.95:1 (610.6 x 154.2 um) | `make floorplan-check`, run 15 |
| Tile utilisation | 58% at the start | 60.6% routed (4,087.1 of 6,741.5 um2) | final13 |
| SLVT share | at most 28% | tile 3.4%, top 5.1% (final databases, final13 and run 24b) | `make qdb_tile-vt`, `make qdb-vt` |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 249.0 to 294.2 ps routed (early to late) plus the tile's own 135-208 ps, about 385-500 ps | run 24b, `scripts/clock_arrivals.tcl` (runs/qdb-run24b-arrivals.txt) |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 chains, top 6 of 766; SCAN PASS on the final netlists of run 24b (70 chains), runs/sims-scan.log | `make scan-check`, `make scan-sim` |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS on the final netlists of run 24b and final13 | `make iso-sim`, runs/sims-iso.log |
| Flat timing, both levels | reported against hierarchical | 18 views of run 24b: every view met; worst flat setup +22.9 ps at func SS into the tiles, worst flat hold +3.9 ps at shift FF into the tiles (run 23: 3 views missed hold on paths from ports) | `make flat-timing`, runs/sims-flat-timing-final.log |

## Closed and open

Closed:
- Interface, Specification, Design review table and integration notes (doc/).
- RTL of both levels at full size, QDEPTH 15 from the first synthesis; frozen at `8627d9b`.
- Reference model (42 pytest cases); testbench of 12 runs at both levels, with coverage and mutants.
- Tile: synthesis to GDS, views for the top one corner a session, SIGNOFF PASS in a whole sign-off run of both
  modes at SS, TT and FF, DRC and LVS included (final12; again on an empty build, final13, and in a release
  run).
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
- Top clock leaves without the tree builder's wire buffers (`flow/qdb/clock_leaves.tcl`), which cured run 23's
  clock slew miss (119.3 ps at 20 pins to 44.4 ps); nets on ports held like other nets while the top is routed
  again, their ports on nets of their own (`flow/qdb/eco_route.tcl`), which cured the M4 corner-spacing misses
  that each clean round left; a clock-skew ECO stage on the routed top (`flow/qdb/eco_skew.tcl`) for the one
  register that missed port skew in run 24 (runs/qdb-run24.rst).
- Flat timing of both levels, 18 views, every view met (run 24b).
- Top: SIGNOFF PASS in a whole sign-off run and in a release run (run 24b, at commit `9d10fdd`).
- Isolation proof, scan shift and reset X check on the final netlists of run 24b and final13
  (runs/sims-*.log); VDD_SE drop sum 0.554% (runs/ir-sum.log).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.

Open (signoff/pending holds the targets not met, each with its figure; the rest are known weaknesses):
- Run 24b's clean-stage result was copied by hand to the ECO stage's input name once, after the clean stage's
  output name changed (runs/qdb-run24.rst); `make qdb-final` on an empty build writes it by rule.
- The clock-skew ECO names its register (`QDB_SKEW_REGS`); a rebuild that places the tree differently needs
  the list read again from sign-off's clocks check.
- Held wires keep their resistance, not their coupling to new neighbours.
- The routed FF sessions add about 6,700 hold buffers (run 19b), on the ports into the tiles, whose inputs hold
  75 to 88 ps at FF. Trunk repeaters (`TILE_CLOCK_REPEAT`) were tried at the tree stage only.
- The tile's Liberty (write_timing_model) gives scalar setup and hold values at its inputs, taken at an ideal
  input slew, and no slew limit; the top's SDC limit bounds the slew, and flat timing agrees, but the views
  still ignore input slew up to 320 ps.
- Top: insertion through a tile is about 385 to 500 ps at SS against 350 ps (run 24b, routed): the clock pins
  are at the middle of a 610 um strip, and the tile's own tree takes 135 to 208 ps.
- Top: outline ratio against about 5:1. The tile is 104.22 um tall, and the upright SRAMs need a band of
  44.55 um; turned by R90 they fit a band of 30.24 um, but the router found no access to their pins.
- Review row P-3: consecutive rows of regions can share a slot 16 visits back.
- Mutants that survive (doc/mutants.rst): each was read to change nothing that the Interface defines.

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
| `make qdb-skew-routed` | the top's clock-skew ECO after the clean stage: the registers of `QDB_SKEW_REGS` move up one clock buffer, then routing with every other net held (part of `make qdb-final`) |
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
| `doc/` | Specification, Interface, Design review, floorplans, checks, simulations, integration notes |
| `flow/` | constraints and ORFS hooks per level, shared flow frame |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table of both levels (`runs.csv`), run records, layout pictures; `signoff.csv` is written by sign-off's `--record` |
| `designs/` | design files of both levels |
