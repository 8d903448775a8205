# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

The block is **not signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run (with
`--record`, figures in `runs/signoff.csv`); the top `qdb` is placed with setup met and has its clock tree, and
it is routed and has its GDS (run place9); its whole sign-off run fails on gatesim, slack (hold), clocks,
electrical and ir, so the block as a whole is open.

## Targets and results

Tile figures are from the flow at commit `9b1068b` (run final10) and its whole sign-off run; top figures from
commit `c2c8062` (run place9) unless the table says otherwise; bench figures from `signoff --only
design,bench,coverage,mutants` at commit `3903a49`. Run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | `signoff --only bench`, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | `signoff --only bench`, run test=latency |
| Bench runs | 12 at most, under 40 s | 12 pass at each level; 18.6 s (qdb), 20.7 s (qdb_tile) | `signoff --only design,bench` |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | `signoff --only coverage,mutants` |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 16; qdb_tile 29 and 18 (survivors in doc/mutants.rst) | `signoff --only coverage,mutants` |
| Tile cells (QDEPTH 15) | about 22,000 | 22,809 synthesised, 23,558 placed | qdb_tile-synth1, final10 |
| Top cells | about 18,000 | 30,375 placed (tiles and SRAMs as macros) | qdb place9 |
| Tile setup slack at SS | met | +18.8 ps | whole sign-off run of qdb_tile (SIGNOFF PASS) |
| Tile hold slack at FF | met | +3.2 ps | whole sign-off run of qdb_tile |
| Top setup slack, placed, SS | -59 ps or better | +2.9 ps (after the place stage's repair) | qdb place9 (ideal clocks) |
| Top setup slack after the clock tree, SS | met | +0.6 ps | qdb place9, tree stage |
| Top global-route overflow | 0 | 0 | qdb place9, route stage |
| Top detailed routing | no violation | 0 violations, 406,456 um of wire | qdb place9, route stage |
| Top setup slack, routed, SS | met | +15.2 ps | sign-off run of qdb on place9 (runs/qdb-signoff9.rst) |
| Top hold slack, routed | met | -145.0 ps at SS on 5 endpoints (`rst_n` to `u_regs.axi_rdata[*]`) | sign-off run of qdb on place9 |
| Top DRC, LVS, routing check | clean | PASS, PASS (deck on 199 of 992 windows), PASS | sign-off runs of qdb on place9 |
| Top static IR drop | 2.4% at 1 x | VDD 2.12%, VSS 2.54%, VDD_SE 0.13% | sign-off run of qdb on place9 (power, ir, levels) |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.40% + 0.13% = 0.53% | `make ir-sum`, runs/ir-sum.log |
| Top power, peak workload | (none) | 35.45 mW, the eight tiles at 1.798 mW each included | sign-off run of qdb on place9 (power, ir, levels) |
| Outline ratio | about 5:1 | 3.96:1 (610.632 x 154.17 um) | floorplan of place9 |
| Tile utilisation | 58% at the start | 58.0% at the floorplan, 60.2% routed | floorplan-check, final10 |
| SLVT share | at most 28% | tile 2.6%; top 6.4% placed | final10, place9 |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 289-348.5 ps plus the tile's own 135-208 ps; top registers 509.8 ps mean | qdb place9, tree stage (runs/qdb-place9.rst) |
| Static IR drop, tile | 0.6% share of 2.4% at 1 x | 0.40% | whole sign-off run of qdb_tile |
| Tile power, peak workload | (estimate 15 mW) | 1.80 mW | whole sign-off run of qdb_tile |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 of 846-847; top 6 (place5: 765-766); shift of 70 of 70 chains passes (place9) | scan-check at `6d020d6`; scan-sim at `e21c792`, runs/sims-scan.log |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS, top after its clock tree (place9) with the routed tile | `make iso-sim` at `e21c792`, runs/sims-iso.log |

## Closed and open

Closed:
- Interface, Specification, Design review table and integration notes (doc/, spec/).
- RTL of both levels at full size; QDEPTH 15 from the first synthesis.
- Reference model (42 pytest cases); testbench of 12 runs, all passing at both levels, with coverage and mutants.
- Tile: synthesis, floorplan, scan, clock tree, routing and GDS; views for the top; SIGNOFF PASS in a whole
  sign-off run of both modes at SS, TT and FF, DRC and LVS included (`signoff run signoff/qdb_tile.toml
  --record` on final10), and again at commit `820dad9` with the current testbench (record check passes).
- Top: placed setup slack at SS +2.9 ps with the flow's own repair (place9), against -59 ps; the loop through
  each tile's isolation flop is cut in the RTL (`idle` registered, review row P-4), and each tile's clamp
  enable has a buffer tree in its clamp fence.
- Top: `signoff run --early` passes on the placed database of place9 (lock, placement, exceptions,
  constrained, sdc).
- Top clock tree by script (Top floorplan document, Clocking); global route with no overflow, detailed
  routing with no violation, GDS with the tile merged (place9). In its sign-off run lock, design, bench,
  coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs,
  corners, parasitics, sdc, constrained, exceptions, levels and goals pass.
- VDD_SE drop across the levels: 0.53% against 2.4% (`make ir-sum`).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.
- Four-state isolation proof and scan shift on the top's netlist after its clock tree (place9) with the routed
  tile; reset X check on placed netlists; flat timing script.

Open (signoff/pending holds each with its figure):
- Top sign-off (runs/qdb-signoff9.rst): gatesim (a tile lane assertion reads random state before the top's
  reset reaches the tile), hold -145.0 ps on five AXI read-data paths, clock slew and port skew at the
  registers behind small clock gates (no tree), slew on `scan_en` (held by case analysis in the flow, so never
  buffered), VSS drop 2.54% at SRAM R.
- Top: insertion through a tile is about 500 ps at SS against 350 ps: the clock pins are at the middle of a
  610 um strip, so the far tile pins are 300 um of wire away, and the tile's own tree is about 190 ps.
- Top: outline ratio 3.96:1 against about 5:1. The tile is 104.22 um tall, and the upright SRAMs need a band
  of 44.55 um; turned by R90 they fit a band of 30.24 um, but the router found no access to their pins.
- Flat timing on the final netlists: only func at SS ran to its figures (setup -19.7 ps, hold -124.7 ps; the
  script's crossing reports took over 18 minutes a view); isolation proof and scan shift on final netlists.
- Review row P-3: consecutive rows of regions can share a slot 16 visits back.
- Nine mutants survive (doc/mutants.rst): each was read to change nothing that the Interface defines.
- The RTL is not frozen yet.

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
| `make iso-sim`, `scan-sim`, `xprop-sim`, `flat-timing` | the project's netlist simulations and flat timing |
| `make upf-check`, `scan-check`, `floorplan-check`, `check-selftest` | the project's structural checks |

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
