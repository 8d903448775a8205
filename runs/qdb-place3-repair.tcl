# trial repair on the placed top of run place3: not a flow stage
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libs [concat [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_SS_*] [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_SS_*] $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib /work/main/build/qdb_tile/views/qdb_tile_slow.lib]
foreach l $libs { read_liberty $l }
read_db /work/main/build/qdb/results/asap7/qdb/base/3_place.odb
read_sdc /work/main/build/qdb/results/asap7/qdb/base/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "before: [sta::format_time [sta::worst_slack_cmd max] 1]"
repair_design
estimate_parasitics -placement
puts "after repair_design: [sta::format_time [sta::worst_slack_cmd max] 1]"
repair_timing -setup -skip_pin_swap -repair_tns 100 -verbose
estimate_parasitics -placement
puts "after repair_timing: [sta::format_time [sta::worst_slack_cmd max] 1]"
detailed_placement
estimate_parasitics -placement
puts "after legalisation: [sta::format_time [sta::worst_slack_cmd max] 1]"
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
write_db repair6.odb
