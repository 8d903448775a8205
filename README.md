# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![placed tile](runs/img/qdb_tile-place.png)

The design is **not signed off**. No level has passed a whole `signoff` run yet.

## Targets and results

Figures are from commit `f463505` or earlier, by the runs named; see `runs/` for the records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | `signoff --only bench`, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | `signoff --only bench`, run test=latency |
| Bench runs | 12 at most, under 40 s | 12 pass, 19.8 s | `signoff --only design,bench` (qdb) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,809 | qdb_tile-synth1 (depth sweep) |
| Top cells | about 18,000 | not yet measured by the flow | |
| Tile setup slack, placed, SS | -59 ps or better | +65.7 ps (QDEPTH 12) | qdb_tile-place5 |
| Tile utilisation, start | 58% | 57.7% after placement (QDEPTH 12) | qdb_tile-place5 |
| SLVT share | at most 28% | tile 2.4% (placed, QDEPTH 12) | qdb_tile-place5 |
| Top setup slack, placed, SS | -59 ps or better | not yet run | |
| Clock insertion through a tile, SS | at most 350 ps | tile alone 183-283 ps | qdb_tile-cts4 |
| Static IR drop | 3% at 1.25 x peak power | not yet run | |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 x 741-742 (QDEPTH 12) | qdb_tile-place5 |

## Closed and open

Closed:
- Interface, Specification and Design review table (doc/, spec/).
- RTL of both levels at full size; reference model (42 pytest cases); testbench with 12 runs, all passing.
- Tile flow through the clock tree; first synthesis; QDEPTH set to 15.

Open:
- Tile and top placement at QDEPTH 15; top placement and its timing.
- Coverage and mutants at both levels (running).
- Routing, GDS, sign-off of both levels, flat timing, UPF, isolation proof, IR.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing test, which `.ci/run` calls: model test, sign-off bench and mutants at both levels, tile flow through placement, early sign-off at both levels, floorplan target check |
| `make qdb_tile-place`, `make qdb-place` | the flow of one level up to a stage (synth, floorplan, place, cts, route, final) |
| `make qdb_tile-early`, `make qdb-early` | `signoff run --early` on the level's placed database or netlist |
| `make bench` | `signoff run --only lock,design,bench` at both levels |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `qdb_pkg.sv` holds QDEPTH |
| `tb/` | the testbench and the SRAM model |
| `model/` | the reference model and its tests |
| `spec/`, `doc/` | Specification, Interface, Design review, floorplans |
| `flow/` | constraints and ORFS hooks per level, shared flow frame |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures |
| `designs/` | design files of both levels |
