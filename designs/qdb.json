{
  "top": "qdb",
  "files": [
    "rtl/qdb_pkg.sv",
    "rtl/qdb_clock_gate.sv",
    "rtl/qdb_fifo.sv",
    "rtl/qdb_cost.sv",
    "rtl/qdb_tile_head_fifo.sv",
    "rtl/qdb_tile_input.sv",
    "rtl/qdb_tile_pick.sv",
    "rtl/qdb_core_lane.sv",
    "rtl/qdb_tile_cmpl.sv",
    "rtl/qdb_tile_cfg.sv",
    "rtl/qdb_tile.sv",
    "rtl/qdb_clock_mux.sv",
    "rtl/qdb_clocks.sv",
    "rtl/qdb_clamp.sv",
    "rtl/qdb_scan_gate.sv",
    "rtl/qdb_sram.sv",
    "rtl/qdb_input.sv",
    "rtl/qdb_scoreboard.sv",
    "rtl/qdb_walker.sv",
    "rtl/qdb_merge.sv",
    "rtl/qdb_picker.sv",
    "rtl/qdb_regs.sv",
    "rtl/qdb_power.sv",
    "rtl/qdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "qdb_tb",
    "files": ["tb/qdb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate_mix",
      "+test=region_rows",
      "+test=region_stress",
      "+test=backpressure",
      "+test=axi",
      "+test=isolation",
      "+test=reset",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qdb_model.py",
  "macros": ["fakeregfile_128x64", "qdb_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/qdb/config.mk", "sdc": ["flow/qdb/qdb.sdc"]},
  "goal": {"figure": "bench_accept_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
