# the iso_next gates take rst_n from its input buffer's net, ahead of setup repair (reset_path.tcl)
source $::env(QDB_RESET_PATH)

# setup repair, which the stock place stage lacks; that stage drops SKIP_PIN_SWAP, so the flag is given here
estimate_parasitics -placement
puts "QDB setup slack before repair: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
repair_timing_helper -setup -skip_pin_swap

# the flow holds scan_mode at 0, so repair never saw the slew of its inverter to the eight tiles' clamp enable
# gates (run 15): the design is repaired once more with the case analysis lifted. The port's own net is held,
# since its load, the clock mux, is kept as instantiated (RSZ-3006).
set scan_mode_net [get_nets scan_mode]
set_dont_touch $scan_mode_net
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
unset_dont_touch $scan_mode_net
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
puts "QDB setup slack after repair: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
source $::env(QDB_SUPPLIES)
