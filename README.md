# Turda-QDB

Turda-QDB is the quad dispatch balancer of a variable-rate-shading GPU: it takes one rasterized quad per cycle,
sends each to the least-loaded of 32 shader cores, counts their completions and releases screen-region visits
to the ROP in order. It is one partition in ASAP7 at 850 MHz: a top level `qdb` on VDD with two 128x64 SRAMs,
and eight copies of the hardened tile `qdb_tile` on the switched rail VDD_SE, built from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own hook scripts.

![routed tile](runs/img/qdb_tile-final.png)

The block is **not signed off**. The tile `qdb_tile` gives SIGNOFF PASS in a whole `signoff` run (final12,
commit `11cd4ed`, `--record`, figures in `runs/signoff.csv`). The top `qdb` is routed and has its GDS (run 18,
flow of commit `0c1934c`); its whole sign-off run (`--record`) leaves slack (setup -76.2 ps at SS; every hold
item met), clocks (port skew 107.5 ps) and electrical (355.5 ps of slew at 13 pins) open; ir, gatesim, drc, lvs,
routing, equiv and the other checks listed below pass. Run 17 (commit `2a2ba63`) had setup -11.8 ps and hold
misses at FF and in shift. The block as a whole is open.

The RTL is frozen at commit `8627d9b`, with the distribution channel's pin order `flow/qdb/pin_order.txt`
(last changed at `da987e0`). A later RTL change must cite the report, review row or failing test that calls
for it.

## Targets and results

Tile figures are from run final12 (commit `11cd4ed`) and its whole sign-off run; top figures from run 18
(flow of commit `0c1934c`) and its whole sign-off run (runs/qdb-run17.rst, which records runs 16 to 18) unless
the table says otherwise. Run records are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Accept rate, peak workload | 100% | 100.0% | sign-off bench, run test=workload |
| Latency, accept to dispatch | at most 8 cycles | 7 cycles | sign-off bench, run test=latency |
| Coverage, lines and branches | 90% | qdb 100% and 99.6%; qdb_tile 100% and 100% | whole sign-off runs (run 18, final12) |
| Mutants caught | 26 of 30, 14 of 20 control | qdb 28 and 17; qdb_tile 29 and 18 | whole sign-off runs (survivors in doc/mutants.rst) |
| Tile cells (QDEPTH 15) | about 22,000 | 22,895 synthesised, 23,801 in the final netlist | final12 |
| Top cells | about 18,000 | 27,560 synthesised (limit 36,000), 44,492 placed in the final database (tiles and SRAMs as macros; 10,218 hold buffers after routing) | run 18 |
| Placed instances in all | about 194,000 | 197,127 cells at both levels by sign-off's count (all_levels_cells); 234,900 placed (8 x 23,801 plus 44,492) | final12, run 18 |
| Tile setup / hold slack | met | +8.5 ps at SS / +3.0 ps at FF | whole sign-off run of qdb_tile (SIGNOFF PASS) |
| Tile clock slew | at most 60 ps | 49.7 ps at TT | whole sign-off run of qdb_tile |
| Top setup / hold slack, routed | met | setup -76.2 ps at SS (37 endpoints, `rst_n` behind eleven hold buffers); every hold item met | sign-off run of qdb, run 18 (run 17: setup -11.8 ps, hold -5.5 ps at FF, -33.2 ps in shift) |
| Top global-route overflow | 0 | 0 (484,944 um) | run 18, routing after the hold sessions |
| Top detailed routing | no violation | 0 violations | run 18, routing after the hold sessions |
| Top DRC, LVS, routing check | clean | PASS (deck on 199 of 992 windows), PASS, PASS (0 router violations) | sign-off run of qdb, run 18 |
| Top clock slew, port skew | 60 ps, 58.8 ps | clock slew met (50.4 ps at TT); port skew 107.5 ps at SS at 77 of 3,430 port registers | sign-off run of qdb, run 18 |
| Top static IR drop | 2.4% at 1 x | VSS 1.57% at SRAM R (11.0 mV), VDD 1.19%, VDD_SE 0.15% | sign-off run of qdb, run 18 |
| VDD_SE drop, tile plus top | 2.4% at 1 x | 0.396% + 0.146% = 0.542% | `make ir-sum`, runs/ir-sum.log |
| Tile static IR drop | 0.6% share of 2.4% at 1 x | 0.40% (VDD), 0.36% (VSS) | whole sign-off run of qdb_tile |
| Top power, peak workload | (none) | 37.62 mW, the eight tiles included | sign-off run of qdb, run 18 |
| Tile power, peak workload | (estimate 15 mW) | 2.00 mW | whole sign-off run of qdb_tile |
| Outline ratio | about 5:1 | 3.95:1 (610.6 x 154.2 um) | `make floorplan-check`, run 15 |
| Tile utilisation | 58% at the start | 60.6% routed (4,087.2 of 6,741.5 um2) | final12 |
| SLVT share | at most 28% | tile 3.4%, top 4.5% (final databases, run 18) | `make qdb_tile-vt`, `make qdb-vt` |
| Clock insertion through a tile, SS | at most 350 ps | tile pins 280-299 ps (tree stage, placement parasitics) plus the tile's own 135-208 ps, about 415-510 ps | run 17 (runs/qdb-run17-lat.txt) |
| Scan chains | 8 a tile, 6 in the top, balanced | tile 8 chains, top 6 of 766; SCAN PASS on the final netlists of run 18 (70 chains), runs/sims-scan.log | `make scan-check`, `make scan-sim` |
| Isolation proof (four-state) | no X at top outputs or registers | ISO PASS on the final netlists of run 18 and final12 | `make iso-sim`, runs/sims-iso.log |
| Flat timing, both levels | reported against hierarchical | 18 views of run 18: every hold view met; setup at SS missed: flat func -123.0 ps into the tiles, where the hierarchical sign-off has no miss, top func -75.5 ps as in sign-off; tile alone met | `make flat-timing`, runs/sims-flat-timing-final.log |

## Closed and open

Closed:
- Interface, Specification, Design review table and integration notes (doc/, spec/).
- RTL of both levels at full size, QDEPTH 15 from the first synthesis; frozen at `8627d9b`.
- Reference model (42 pytest cases); testbench of 12 runs at both levels, with coverage and mutants.
- Tile: synthesis to GDS, views for the top one corner a session, SIGNOFF PASS in a whole sign-off run of both
  modes at SS, TT and FF, DRC and LVS included (final12).
- Top: synthesis to GDS (runs 17 and 18) with the flow's own hooks: clock tree by script (tile trunk over pairs of tile
  pins, register leaves cut by span, SRAM leaf buffers), setup repair in the flow, hold repair in one mode and
  corner a session after the tree and after routing, then routing again (Top floorplan document, Clocking and
  Hold repair).
- Top whole sign-off run on run 18 (`--record`): lock, design, bench, coverage, mutants, gatesim, size, equiv,
  structure, crossings, placement, macros, grid, routing, power, ir (VSS 1.57% with M8 straps every 5.4 um),
  drc, lvs, corners, parasitics, sdc, constrained, exceptions, rtl (4,031 s), levels and goals pass. Verdict SIGNOFF OPEN: every failing item is on the pending list.
- Isolation proof, scan shift and reset X check on the final netlists of run 18 and final12
  (runs/sims-*.log); flat timing of all 18 views (runs/sims-flat-timing-final.log); VDD_SE drop sum 0.542%
  (runs/ir-sum.log).
- UPF, and the project's checks of UPF against the netlist, scan chains, floorplan targets and the VDD_SE drop
  sum, each seen to fail on a bad input.

Open (signoff/pending holds each with its figure):
- Top slack (run 18): setup -76.2 ps at SS at 37 endpoints: eleven hold buffers in a row between `rst_n` and a
  branch buffer of 102 loads, from the FF and shift sessions, each on a net above the 60 ps setup guard when
  its session ran (the guard is one snapshot at SS, taken before the sessions). Every hold item is met. Run 17,
  with a 15 ps margin and `scan_en` held in shift, had setup -11.8 ps, hold -5.5 ps at FF and -33.2 ps in shift.
- Top clocks: port skew 107.5 ps at SS against 58.8 ps at 77 port registers, behind register-leaf copies far
  from their parent (wire buffers and a long last wire). Clock slew is met.
- Top electrical: 355.5 ps of slew against 320 ps at 13 pins, left by routing the top again after its last
  electrical repair.
- The routed FF and shift sessions added 10,205 hold buffers (run 18); those of func FF sit on the ports into the
  tiles (its log's endpoints), those of shift FF were not read. Routed,
  the tile trunk's long legs bring the tile pins about 58 ps later and the top's registers 39 ps earlier than
  placement parasitics did. Trunk repeaters (`TILE_CLOCK_REPEAT`) were tried at the tree stage only.
- Flat timing disagrees with the tile's Liberty on setup into the tiles (flat func SS -123.0 ps, run 18).
- Top: insertion through a tile is about 415 to 510 ps at SS against 350 ps: the clock pins are at the middle
  of a 610 um strip, and the tile's own tree takes 135 to 208 ps.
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
