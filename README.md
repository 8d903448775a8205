# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

The block is **not signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run (final12,
commit `11cd4ed`, `--record`, figures in `runs/signoff.csv`). The top `qdb` is routed and has its GDS (run 15);
its whole sign-off run fails on slack (hold at every corner, port inputs and scan links), clocks (port skew, clock slew behind small gates), electrical (an unbuffered `scan_mode` inverter) and ir (VSS at SRAM R); gatesim, drc, lvs, routing, equiv and the other checks listed below pass. The block as a whole is open.

The RTL is frozen at commit `8627d9b`, with the distribution channel's pin order `flow/qdb/pin_order.txt`
(last changed at `da987e0`). A later RTL change must cite the report, review row or failing test that calls
for it.

## Targets and results

Tile figures are from run final12 (commit `11cd4ed`) and its whole sign-off run; top figures from run 15
(commit `e75e324`) and its sign-off run (runs/qdb-run15.rst) unless the table says otherwise. Run records are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | sign-off bench, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | whole sign-off runs |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | whole sign-off runs (survivors in doc/mutants.rst) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,895 synthesised, 23,801 in the final netlist | final12 |
| Top cells | about 18,000 | 27,570 synthesised (limit 36,000), 31,931 in the final netlist (tiles and SRAMs as macros) | run 15 |
| Placed instances in all | about 194,000 | 197,127 cells at both levels by sign-off's count (all_levels_cells); 222,339 in the final netlists (8 x 23,801 plus 31,931) | final12, run 15 |
| Tile setup / hold slack | met | +8.5 ps at SS / +3.0 ps at FF | whole sign-off run of qdb_tile (SIGNOFF PASS) |
| Tile clock slew | at most 60 ps | 49.7 ps at TT | whole sign-off run of qdb_tile |
| Top setup / hold slack, routed | met | setup +60.2 ps at SS; hold -33.2 ps at SS (57 endpoints), -48.7 ps at FF (592 endpoints) | sign-off run of qdb, run 15 |
| Top global-route overflow | 0 | 0 (468,714 um) | run 15, route stage |
| Top detailed routing | no violation | 0 violations | run 15, route stage and routed hold step |
| Top DRC, LVS, routing check | clean | PASS (deck on 199 of 992 windows), PASS, PASS (0 router violations) | sign-off run of qdb, run 15 |
| Top clock slew, port skew | 60 ps, 58.8 ps | 113.4 ps at TT at 139 clock pins; port skew 81.5 ps at SS at 29 of 3,430 port registers | sign-off run of qdb, run 15 |
| Top static IR drop | 2.4% at 1 x | VSS 2.64% at SRAM R (18.5 mV), VDD 2.06%, VDD_SE 0.15% | sign-off run of qdb, run 15 |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.396% + 0.146% = 0.542% | `make ir-sum`, runs/ir-sum.log |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.40% (VDD), 0.36% (VSS) | whole sign-off run of qdb_tile |
| Top power, peak workload | (none) | 37.05 mW, the eight tiles included | sign-off run of qdb, run 15 |
| Tile power, peak workload | (estimate 15 mW) | 2.00 mW | whole sign-off run of qdb_tile |
| Outline ratio | about 5:1 | 3.95:1 (610.6 x 154.2 um) | `make floorplan-check`, run 15 |
| Tile utilisation | 58% at the start | 60.6% routed (4,087.2 of 6,741.5 um2) | final12 |
| SLVT share | at most 28% | tile 3.4%, top 6.3% (final databases) | `make qdb_tile-vt`, `make qdb-vt` |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 294-342 ps (tree stage, placement parasitics) plus the tile's own, about 440-570 ps | run 15 (lat excerpt in runs/qdb-run15.rst) |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 chains, top 6 of 766; SCAN PASS on the final netlists (70 chains), runs/sims-scan.log | `make scan-check`, `make scan-sim` |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS on the final netlists of run 15 and final12 | `make iso-sim`, runs/sims-iso.log |
| Flat timing, both levels | reported against hierarchical | 18 views: setup met in each (flat func SS +4.2 ps); hold misses in the flat and top views as in sign-off (flat shift FF -79.6 ps); tile alone met | `make flat-timing`, runs/sims-flat-timing-final.log |

## Closed and open

Closed:
- Interface, Specification, Design review table and integration notes (doc/, spec/).
- RTL of both levels at full size, QDEPTH 15 from the first synthesis; frozen at `8627d9b`.
- Reference model (42 pytest cases); testbench of 12 runs at both levels, with coverage and mutants.
- Tile: synthesis to GDS, views for the top one corner a session, SIGNOFF PASS in a whole sign-off run of both
  modes at SS, TT and FF, DRC and LVS included (final12).
- Top: synthesis to GDS (run 15) with the flow's own hooks: clock tree by script, setup repair in the flow,
  hold repair one corner a session after the tree and after routing (Top floorplan document, Hold repair).
- Top sign-off run on run 15: gatesim (its only fail is the stale pending row), size, equiv, structure,
  crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained,
  exceptions, rtl and levels pass; lock, design, bench, coverage and mutants pass in their own run. goals
  could not judge there, since the bench figures come from the other run.
- Isolation proof, scan shift and reset X check on the final netlists of both levels (runs/sims-*.log); flat
  timing of all 18 views (runs/sims-flat-timing-final.log); VDD_SE drop sum 0.542% (runs/ir-sum.log).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.

Open (signoff/pending holds each with its figure):
- Top hold: -33.2 ps at SS, -48.7 ps at FF, mostly port inputs and scan links. Hold is repaired one corner a
  session on the placed top only; the routed step stalled in OpenROAD (buffer naming, filler placement) and
  is off (Top floorplan document, Hold repair).
- Top clocks: clock slew 113.4 ps at TT at 139 clock pins and port skew 81.5 ps at SS at 29 port registers,
  behind the small clock gates (ICGx4 without a tree).
- Top electrical: one INVx1 on `scan_mode` drives the eight tiles' clamp-enable gates unbuffered (1.4 ns of
  slew), because the flow's SDC holds `scan_mode` by case analysis.
- Top VSS drop 2.64% at SRAM R against 2.4%. Three grids were tried: M5 only (2.54%, place9), M6 and M7 straps
  at 1.08 and 2.7 um (global routing overflowed at the SRAM pins, run 14), M6 straps at 2.7 um (2.64%, run 15).
- Top: insertion through a tile is about 440 to 570 ps at SS against 350 ps: the clock pins are at the middle
  of a 610 um strip, so the far tile pins are 300 um of wire away, and the tile's own tree takes 150 to 230 ps.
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
| `make qdb-hold-placed`, `make qdb-hold-routed` | the top's hold repair one corner a session (part of `make qdb-final`) |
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
