# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts. The block is a strip of 690.174 x 140.94 um
(4.90:1) with the wide interfaces on its north edge and AXI, clock and test pins on its west edge.

![the block after the route stage of run 32: tiles along the south edge, the band above them](runs/img/qdb-route.png)

## Status

The block is **not signed off at the strip floorplan**, and release 1.0 is not made. Figures below are of
commit `544ccdf` or later, each with its run.

- RTL changed at `33bf668`: a credit pulse is taken only if the core held a quad in the pulse's own cycle
  (Design review, row P-24), and a region's slot is {ry[0], (rx + 47 ry[6:1]) mod 64}, so that two regions of
  one slot are at least 44 visits apart in any raster walk over a rectangle of regions (row P-3). Bench,
  coverage and mutants pass on it; the model tests pass.
- The top's drop analysis takes its feed points from one 50 um bump array (row P-25), and `make signoff` runs
  the project's UPF, scan, floorplan and SLVT checks on the final databases of both levels (row P-26).
- This round, after run 31 (each change judged on run 31's databases; Design review rows P-19, P-23, P-27 to
  P-29): the iso_next gates take `rst_n` from its input buffer's net (`c384321`; on run 31's placed database
  `rst_n` to `g_clamp[7].u_iso_hold` goes from +3.4 to +226.9 ps, flow estimate); the SRAMs get M7 straps of
  their own and M5 straps every 1.35 um (`3c66b9d`; grid rebuilt on run 31's placed database: VSS 2.49% to
  2.11%, VDD 1.99% to 1.67%); corner patches only where the wire stays one legal rectangle, and patches with a
  new marker taken back (`373b4d0`); the skew stage brings early port registers later (`edf2366`; on run 31's
  cleaned database earliest -77.7 to -66.2 ps); ISO simulation with the SRAM words filled from a seed
  (`5a6a8ca`): run 31's failure was gate-level X pessimism at an unwritten word of a fresh slot, which the RTL
  does not use (runs/qdb-run31-iso.txt); with the fill run 31's synthesised and final netlists pass.
- Run 32: the top with these changes, from synthesis in a clean clone with tile final19's build (runs/qdb-run32.rst): placement +42.7 ps after repair (ideal clocks), 0 overflow,
  0 router violations; on the routed database (flow extraction) `rst_n` to `g_clamp[7].u_iso_hold` +148.0 ps and
  no port register over 58.8 ps early; a drop estimate there by sign-off's method (scratch script) reads VSS
  2.17%, VDD 2.33%. The routed hold stage ended with 15 router markers left by the fix round's routing, for the clean
  stage's passes; at this landing the clean stage runs. Not signed off.
- Run 31: both levels from an empty build folder in a clean clone at the RTL of `33bf668` (runs/qdb-run31.rst).
  Its tile, final19, gives SIGNOFF PASS in a whole recorded sign-off run, 26 passed: setup +12.5 ps, hold
  +4.3 ps, die 7,099.9 um2 (runs/qdb_tile-final19.rst). Its top is the first layout of the RTL change, of the
  clock-slew copies of `342dfc1` (row P-20) and of the routed setup margin of 40 ps. Its whole sign-off run
  (runs/qdb-run31-signoff.txt): SIGNOFF FAIL, 23 passed; failed slack (setup -63.1 ps at SS on `rst_n` to
  `g_clamp[7].u_iso_hold`, row P-19), clocks (port skew 78.6 ps at SS, limit 58.8 ps), routing and drc (one
  patch shape on net `_23455_`, M4), ir (VSS 2.566%, limit 2.4%, with the bump array; VDD 2.071%). The UPF,
  scan, floorplan and SLVT checks pass on both final databases; ISO simulation with the SRAM words unknown
  fails on the final netlists (`ret_valid` unknown after power-back, netlist X pessimism, row P-27) and passes
  with them filled; flat timing meets every crossing of the tile edge.
  Not recorded in runs/signoff.csv.
- Run 29 and tile final18 (RTL before `33bf668`; runs/qdb-run29.rst): tile SIGNOFF PASS, 27 passed (setup
  +6.8 ps, hold +7.8 ps); top SIGNOFF FAIL, 25 passed: routing and drc pass; failed slack (setup -5.3 ps),
  clocks (port skew 97.6 ps, clock slew 348.0 ps at `g_clamp[7].u_iso_hold`), electrical (466.0 ps at clock
  leaf inputs behind the feeders of `200c9e1`, taken back at `07638dd`, row P-21) and record. Neither sign-off
  run was recorded.
- Run 28 (`544ccdf`; runs/qdb-run28.rst): SIGNOFF FAIL, 23 passed; setup -10.7 ps at SS on `rst_n` to a retire
  gate's enable (row P-19), port skew 77.7 ps and clock slew 135.2 ps after the skew stage's register moves
  (row P-20), 2 pins over 320 ps of slew (row P-22), 4 corner-spacing and 1 DRC marker (row P-23).
- Tile final17 (`6a716db`, RTL before `33bf668`): SIGNOFF PASS in a whole recorded sign-off run, 27 passed
  (runs/qdb_tile-final17.rst).

The pending list holds `strip_signoff`.

The RTL was frozen at `8627d9b` and changed since at `b88fed1` (the tile scan chains' gates at the west pins,
row R3-1) and at `33bf668` (rows P-3 and P-24). The distribution channel's pin order
`flow/qdb/pin_order.txt` last changed at `9304846`, when the clock and scan pins left the north edge
(requirements, Floorplan).

## Targets and results

Tile figures are from run final19 (run 31's tile, RTL and tile flow of commit `33bf668`) and its whole
recorded sign-off run (runs/qdb_tile-final19.rst); top figures from run 31 (RTL of `33bf668`) where the row names it (runs/qdb-run31-signoff.txt), else from
run 28 (commit `544ccdf`) and its whole sign-off run (runs/qdb-run28.rst), or from run 25 (runs/qdb-run25.rst) where marked. Each run of either level has a row in
`runs/runs.csv` (stage reached, WNS, TNS, worst hold, overflow, DRC count, cell area, utilisation, cells).
The outline, channel, pin edge, isolation, SLVT and scan chain figures are taken from the final layouts of both
levels: `make signoff` runs the UPF, scan, floorplan and SLVT checks on them and writes one line for each
check and level to `build/checks/summary.txt`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% (ten raster walks of run `region_rows` at 100%) | sign-off bench of final19 |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench of final19, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6% (639 of 639, 281 of 282); qdb_tile 100% and 100% | sign-off coverage at `2ca705b` (qdb), final19 (qdb_tile) |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | sign-off mutants at `2ca705b` (qdb), final19 (qdb_tile) (doc/mutants.rst) |
| Outline ratio | about 5:1 (check 4.5 to 5.5) | 4.90:1, 690.174 x 140.94 um, 97,273.1 um2 (limit 100,000) | floorplan check on run 31's final layout (runs/qdb-run31-signoff.txt) |
| Channels | at most 10 um | 7.938 um; margins 5.184, 5.184, 5.4 um | floorplan check on run 31's final layout (runs/qdb-run31-signoff.txt) |
| Pin edges | clock, test and AXI west; wide interfaces north in order | 244 of 244 west, 2,740 of 2,740 north in the pin order | floorplan check on run 31's final layout (runs/qdb-run31-signoff.txt) |
| Isolation and supplies | one clamp on VDD for each tile output; each supply pin on its domain's supply | 2,448 tile outputs, 2,440 AND2 and 8 OR2 clamps; 0 supply pins off their domain's supply | UPF check on run 31's final top (runs/qdb-run31-signoff.txt) |
| Tile die area | at most 7,200 um2 | 7,099.9 um2 (78.03 x 90.99 um) | final19, sign-off goals |
| Tile utilisation | 58% at the start | 57.88% at the floorplan; 60.7% routed (sign-off) | final19 |
| Tile cells (QDEPTH 15) | about 22,000 | 22,785 synthesised, 23,529 placed | final19 |
| Tile setup / hold slack | met | +12.5 ps at SS / +4.3 ps at FF | whole sign-off run of final19 (SIGNOFF PASS) |
| Tile clock slew, port skew | 60 ps, 58.8 ps | 42.8 ps; 22.8 ps at SS | final19 |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.36% (2.53 mV) | final19 |
| Tile power, peak workload | (estimate 15 mW) | 1.848 mW | final19 |
| Top cells | about 18,000 (27,560 at first synthesis) | 27,891 synthesised (sign-off's count), 38,869 in the final layout | run 31 |
| Top placement | setup met before the tree | +7.1 ps at SS, ideal clocks; 0 overflow at the placed global route | run 25 |
| Top global-route overflow, router | 0, no violation | 0 overflow; 0 violations in the route stage and the routed step's first routing | run 25 |
| Top hold buffers after routing | (none) | 1,347 (run 24: about 6,700), scan links to 10 ps | run 25, runs/qdb-hold-study.rst |
| Top port skew | 58.8 ps | open: 78.6 ps at SS, 146 of 3,424 port registers over; 66.6 ps at TT, 59.6 ps at FF | run 31 |
| Top setup / hold, clocks, DRC, LVS, IR | sign-off | open: setup -63.1 ps at SS (`rst_n`), hold +10.1 ps, clock slew 41.5 ps at TT, 6 router and 6 DRC markers on one net, LVS pass, IR VSS 2.566% and VDD 2.071% with the bump array | run 31 |
| Clock insertion from `core_clk` | reported (cap withdrawn) | register mean 705.4 ps at SS, 558.0 ps at TT, 472.3 ps at FF (sign-off's clocks figures) | run 28 |
| SLVT share | at most 28% | tile 3.3% (767 of 23,529 cells), top 5.3% (2,043 of 38,869) | SLVT check on run 31's final layouts (runs/qdb-run31-signoff.txt) |
| Scan chains | 8 a tile, 6 in the top | tile 8 of 8 (846 to 847 flip-flops), top 6 of 6 (764 to 765), tile chains through the top 64 of 64; scan shift on the final netlists: 70 of 70 chains (6 top, 64 tile), 911 shifts | scan check on run 31's final layouts; run 28 (runs/qdb-run28-sims.txt) |
| Isolation proof, scan shift, reset X check | pass | run 31's final netlists: ISO PASS with the SRAM words filled (seed 1; synthesised netlists seeds 1 to 3), ISO FAIL with them unknown (seed 1: `ret_valid` unknown at cycle 1,740, netlist X pessimism, row P-27), SCAN and XPROP PASS; run 28's: ISO, SCAN, XPROP PASS | runs/qdb-run31-iso.txt, runs/qdb-run31-signoff.txt, runs/qdb-run28-sims.txt |
| Protocol models | each visit released once, in order, after its quads; no slot reused while held; no deadlock | no counterexample; messages 103,831 states, pipeline 965,084 states (157.5 s), pipeline_wide 8,300,244 states; each planted fault fails | `make model`, `make model-faults` at `8fd906d` (doc/protocol_models.rst) |

## Closed and open

Closed:
- Specification, Interface, Design review table (rows R3-1 to R3-3 and the project's own findings), protocol
  models, floorplans, checks, simulations and integration notes (doc/).
- RTL of both levels at full size, QDEPTH 15; tile scan chains gated by `scan_mode` at the west pins
  (`b88fed1`, row R3-1); credit pulses judged in their own cycle (`33bf668`, row P-24); the slot mapping for
  raster walks, with its derived limit in the Specification and the Interface's Throughput paragraph
  (`33bf668`, row P-3).
- Protocol models in rumur (`make model`, outside CI): no counterexample on the design; each planted fault
  fails (`make model-faults`), at `8fd906d`.
- Testbench of 12 runs, with the reset run of the Specification's Resets section, stray credit pulses (run
  `axi`) and ten raster walks at one quad a cycle (run `region_rows`): bench, coverage and mutants pass at
  both levels; CI runs coverage.
- Tile final19 (run 31's tile, RTL of `33bf668`): SIGNOFF PASS in a whole recorded sign-off run, views for the
  top one corner a session.
- Top floorplan at the strip (4.90:1 in run 31), pins by edge, clock mux and scan gates at the west end, clock
  trunk to the band's centre; floorplan check with the ratio, channels and pin edges, seen to fail on
  `core_clk` on the north edge.
- Bump feed points on one 50 um array (row P-25), held there by the bump check.
- Structural checks on a named stage's database, failing without it; `make signoff` runs them on the final
  databases of both levels (row P-26).
- Hold repair: scan links to 10 ps (runs/qdb-hold-study.rst); the clock-skew ECO selects its registers by
  query.
- Hand-off views (`make handoff`) and IR maps (`make ir-maps`), tried on the first floorplan's build (run 24b,
  final13).
- One run table, runs/runs.csv.

Open:
- Run 32's top: to be finished from its clean stage (`cd /var/cache/rel-c && git pull && make qdb-final
  NUM_CORES=8`; from synthesis in a clean clone with tile final19's build otherwise), then the whole sign-off run,
  `make checks`, `make sims`, `make ir-sum bump-check ir-maps`. Its VDD drop estimate, 2.33% against 2.4%, lies at
  the row ends beside `u_sram_issue`'s west halo, 4.5 um past the band's last M5 strap (scratch probe).
- Top at the strip (pending row `strip_signoff`): not signed off. Run 31's top gives SIGNOFF FAIL, 23
  passed (Status above; runs/qdb-run31-signoff.txt): setup -63.1 ps on `rst_n` to `g_clamp[7].u_iso_hold`,
  port skew 78.6 ps at SS, one M4 patch shape, VSS drop 2.566% at `u_scoreboard.u_sram_retire` with the bump
  array (limit 2.4%).
- `make iso-sim-xmem` (ISO simulation with the SRAM words unknown until written) fails on run 31's netlists
  with seed 1: the netlist's adder carries the unknown word of a fresh slot that the RTL drops (row P-27). A
  listed miss of `make sims`; `make iso-sim` fills the words and passes.
- Top misses of runs 28 and 29 (Design review rows P-19 to P-23): setup on `rst_n` paths to the far registers
  and gates, port skew and clock slew after the skew stage, slew on two nets. Run 31 is the first layout with
  `155670e`, `07638dd`, the clock-slew copies of `342dfc1` and the setup margin of 40 ps.
- `make signoff` on an empty build and release 1.0: not passed. The UPF, scan, floorplan and SLVT checks pass
  on run 31's final databases of both levels.
- The trunk's segments were routed on M4, not on M6 as row R3-2 asks: the router takes no layer range for
  single nets.
- Clock insertion at SS, TT and FF: tile pins measured only on the skew stage's trial on run 25's layout
  (Integration notes). Flat timing at the strip, run 31: every crossing of the tile edge met (least setup +15.7 ps at
  SS); func SS setup fails only on the `rst_n` path (-63.7 ps).
- The tile's Liberty (write_timing_model) gives scalar constraints at an ideal input slew; the top's SDC
  bounds the slew at 320 ps. Against flat timing its hold values are 4 to 15 ps optimistic (run 24b).
- Throughput holds for the walks and round trips that the Interface's Throughput paragraph names; rows of
  differing extent (a triangle's rows), column or serpentine walks and visits of one quad may stall. The
  limits on T and C were measured with equal costs only. Among mappings linear in the region, 44 visits is the
  best least distance; whether another mapping reaches more (the bound is 64) is not known.
- The IR map pictures in runs/img are of run 24b and final13 (first floorplan).
- Mutants that survive (doc/mutants.rst): each was read to change nothing that the Interface defines.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, rumur (protocol models, outside CI), KLayout's
Python module (`$PYTHON_EXE`, GDS check of the hand-off), and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing test, which `.ci/run` calls: model test, sign-off lock, design, bench, coverage and mutants at both levels, tile flow through placement, early sign-off at both levels, UPF, scan, floorplan, SLVT and bump checks and their self-test (scope below) |
| `make model`, `make model-faults` | the protocol models in rumur (outside CI), and each planted fault seen to fail |
| `make qdb_tile-final`, `make qdb-place` | the flow of one level up to a stage (synth, floorplan, place, cts, route, final) |
| `make qdb_tile-views` | the tile's LEF and Liberty for the top, one corner per session |
| `make qdb_tile-early`, `make qdb-early` | `signoff run --early` on the level's placed database or netlist |
| `make qdb-hold-placed`, `make qdb-hold-routed` | the top's hold repair one mode and corner a session, and routing again after it (part of `make qdb-final`) |
| `make qdb-clean-routed` | the top's clean stage after the routed step: corner-spacing patches and routing rounds (part of `make qdb-final`) |
| `make qdb-skew-routed` | the top's skew stage after the clean stage (`flow/qdb/skew_stage.sh`): clock-slew buffers, private copies on failing input-port paths, port buffers, late port registers or their clock gates moved up the tree where their whole net moves; hold and setup sessions before and after routing with every other net held (part of `make qdb-final`) |
| `make signoff` | every result from committed files: both levels to GDS, a whole sign-off run of each, the UPF, scan, floorplan and SLVT checks on the final layouts of both levels (`build/checks/summary.txt`), the netlist simulations, flat timing, the VDD_SE drop sum and the bump check; every step runs, and the target fails if one failed |
| `make handoff` | the hand-off views of both levels into `build/handoff` with a generated manifest (Integration notes, Views) |
| `make ir-maps` | pictures of the static drop of each rail from the last whole sign-off runs, into `runs/img` |
| `make iso-sim`, `scan-sim`, `xprop-sim`, `flat-timing` | the project's netlist simulations and flat timing |
| `make upf-check`, `scan-check`, `floorplan-check`, `vt-check`, `checks` | the project's structural checks on the databases of one stage of each level (`CHECK_STAGE_qdb_tile`, `CHECK_STAGE_qdb`, both `final` unless named) and the levels in `CHECK_LEVELS`; `checks` runs all four on both levels; a missing database fails |
| `make check-selftest` | each structural check on its bad inputs, a missing database among them |
| `make power-sources` | the bump feed points of the top's drop analysis, from its floorplan, into `signoff/qdb.toml`, then `make bump-check` |
| `make bump-check` | the feed points held to one 50 um bump array, rails alternating on its sites |
| `scripts/run_excerpts.sh RUN` | excerpts of the top's last whole sign-off run and its routing log (verdicts, worst paths, congestion, figures) |
| `ARRIVAL_CORNER=SS ... sta -exit scripts/clock_arrivals.tcl` | the top's tile clock pin arrivals and register mean from the final netlist and sign-off extraction (usage in the file) |

CI builds the tile through placement and the top only to synthesis, to keep the landing test near 20 minutes.
Its structural checks read the tile's placed database and the top's synthesised netlist. The UPF check there
leaves out the supply pins, since the netlist has no supply nets yet, and the SLVT check gives the top's share
at synthesis. The top's scan and floorplan checks are outside CI's scope: the top's chains are stitched and
its die and pins made only by its own floorplan and placement, which CI does not build. `make signoff` runs
all four checks on the final layouts of both levels. In CI the floorplan check's self-test lays the top's
synthesised netlist out as the floorplan states it.

## Scripts outside the build and CI

These scripts are kept in the tree; no make target, flow stage or CI step runs them. The commit is the
script's last change; the run is the one whose record quotes it.

| Script | What it did | Last changed, run |
|---|---|---|
| `runs/qdb-place3-repair.tcl` | trial repair (repair_design, repair_timing) on a placed top | `43b107b`, run place3 |
| `scripts/hold_boundary.tcl`, `hold_buffers.tcl`, `hold_drift.tcl`, `tile_view_slew.tcl` | hold study: hold through each tile input, where hold buffers went, slack drift, tile view slews | `31c7e77` and `e9d19a4`, runs 24b and final13 (runs/qdb-hold-study.rst) |
| `scripts/clock_arrivals.tcl` | tile clock pin arrivals and register mean from a final netlist | `e9d19a4`, skew-stage trial on run 25 (Integration notes) |
| `scripts/run_excerpts.sh` | excerpts of a whole sign-off run and the routing log | `e9d19a4`, run 19b |
| `flow/qdb/make_pin_order.tcl` | wrote `flow/qdb/pin_order.txt` (frozen) | `9304846` |
| `flow/qdb/image.tcl` | layout pictures from a database (the flow's pictures now come from `flow/common/picture.tcl`) | `2e22ce4` |

The ECO stages of the flow (hold, clean, skew) are flow stages, run by `make qdb-final`; no metal-only ECO
script is kept.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `qdb_pkg.sv` holds QDEPTH |
| `tb/` | the testbench, the SRAM model and the netlist simulations |
| `model/` | the reference model and its tests; the protocol models in rumur |
| `doc/` | Specification, Interface, Design review, protocol models, floorplans, checks, simulations, integration notes |
| `flow/` | constraints and ORFS hooks per level, shared flow frame |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table of both levels (`runs.csv`), run records, layout pictures and IR maps; `signoff.csv` is written by sign-off's `--record` |
| `designs/` | design files of both levels |
| `tests/cases/` | the project's own test inputs (check self-tests, planted protocol faults) |
