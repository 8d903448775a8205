include = "signoff/qdb_tile.limits.toml"
design = "designs/qdb_tile.json"

[files]
synth = "build/qdb_tile/results/asap7/qdb_tile/base/1_2_yosys.v"
odb = "build/qdb_tile/results/asap7/qdb_tile/base/6_final.odb"
gds = "build/qdb_tile/results/asap7/qdb_tile/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/qdb_tile/qdb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qdb_tile/qdb_tile.sdc"]
