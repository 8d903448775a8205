name,figure,value
qdb,bench_accept_rate_pct,100
qdb,bench_dispatch_latency_cycles,7
qdb,cell_area_um2,4839.57
qdb,core_area_um2,25445.2
qdb,die_area_um2,94306
qdb,excepted_endpoints,0
qdb,exceptions,4
qdb,hold_slack_ns,0.016997
qdb,period_ns,1.176
qdb,power_mw,37.5602
qdb,setup_slack_ns,0.045243
qdb,synth_cells,27560
qdb,timed_endpoints,26228
qdb,wire_length_um,405609
qdb_tile,bench_accept_rate_pct,100
qdb_tile,bench_dispatch_latency_cycles,7
qdb_tile,cell_area_um2,4058.11
qdb_tile,core_area_um2,6739.53
qdb_tile,die_area_um2,7099.95
qdb_tile,excepted_endpoints,0
qdb_tile,exceptions,1
qdb_tile,hold_slack_ns,0.004298
qdb_tile,period_ns,1.176
qdb_tile,power_mw,1.84786
qdb_tile,setup_slack_ns,0.012545
qdb_tile,synth_cells,22785
qdb_tile,timed_endpoints,28642
qdb_tile,wire_length_um,141805
