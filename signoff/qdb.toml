include = "signoff/qdb.limits.toml"
design = "designs/qdb.json"

[files]
synth = "build/qdb/results/asap7/qdb/base/1_2_yosys.v"
odb = "build/qdb/results/asap7/qdb/base/6_final.odb"
gds = "build/qdb/results/asap7/qdb/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "qdb_tile"
lef = "build/qdb_tile/views/qdb_tile.lef"
gds = "build/qdb_tile/results/asap7/qdb_tile/base/6_final.gds"
lib = { slow = "build/qdb_tile/views/qdb_tile_slow.lib", typical = "build/qdb_tile/views/qdb_tile_typical.lib", fast = "build/qdb_tile/views/qdb_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/qdb/qdb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qdb/qdb.sdc"]
