# Turda-QDB block, level qdb: limits from the specification.
# Port budgets, periods and uncertainty bind in the modes named; the catch-all comes last.
kind = "block"
kit = "asap7"
cells = 36000                 # ceiling: twice the level's own estimate of 18,000 cells

[limits]
ir_drop_pct = 2.4             # 3% of each supply at 1.25 x the peak workload's power; static drop is linear in current, so 3 / 1.25 at 1 x

[routing]
top_layer = "M7"              # signals M1 to M7; M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # per SRAM, an estimate for analysis

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176             # 850 MHz

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352             # 425 MHz, core_clk divided by 2

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0              # 100 MHz, scan shift only

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]   # hold, setup

[[timing.port]]
name = ["rast_*", "ret_*"]    # rasterizer input, retire stream
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["disp_*"]             # dispatch valid and data out, credits in
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cmpl_*"]             # completion returns
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["axi_*"]              # AXI4-Lite, on axi_clk (given against its forwarded copy at the west edge)
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_*"]             # test pins in scan shift
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"                    # every other port and mode
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_accept_rate_pct"          # FIGURE accept_rate_pct: quads accepted per cycle offered, steady state of the workload run
min = 100.0

[[goal]]
figure = "bench_dispatch_latency_cycles"  # FIGURE dispatch_latency_cycles: largest accept-to-dispatch latency, uncontended run only
max = 8

[[goal]]
figure = "die_area_um2"                   # eight tiles of the 58% outline in a row, channels of at most 10 um and the band: a strip of about 5:1
max = 100000
