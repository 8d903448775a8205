include = "signoff/qdb_tile.limits.toml"
design = "designs/qdb_tile.json"

[files]
synth = "build/qdb_tile/results/asap7/qdb_tile/base/1_2_yosys.v"
odb = "build/qdb_tile/results/asap7/qdb_tile/base/6_final.odb"
gds = "build/qdb_tile/results/asap7/qdb_tile/base/6_final.gds"

# the flow swaps every flip-flop for its scan twin at the floorplan and stitches the chains after global
# placement (Tile floorplan, Scan); the RTL ties scan_out to 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; scan_en is 0 in function"

# cfg_wdata is the top's byte-wide configuration bus; a tile keeps 6-bit costs and 5-bit credit limits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]"]
reason = "the configuration bus is a byte wide; the tile's costs take its low 6 bits and its credit limits the low 5 (Interface, Ports of qdb_tile)"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/qdb_tile/qdb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qdb_tile/qdb_tile.sdc"]

# port budgets of the tile: the top's budgets plus the top's path to each tile pin (Tile floorplan, Port budgets)
[[timing.port]]
name = "*"
input_ns = [0.02, 0.57]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "d_credit*"
input_ns = [0.02, 0.69]

[[timing.port]]
name = "d_*"
output_ns = [0.0, 0.69]

[[timing.port]]
name = "tq_*"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "tc_ready"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "tile_id*"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "scan_en"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
