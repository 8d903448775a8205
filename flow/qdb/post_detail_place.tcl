# setup repair of the placed top, then legalisation; the stock place stage has no repair_timing. The place
# stage drops SKIP_PIN_SWAP, so the flag is given here. Cells added here join the supplies at once.
estimate_parasitics -placement
puts "QDB setup slack before repair: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
repair_timing_helper -setup -skip_pin_swap

# scan_mode is held at 0 by case analysis in the flow, so repair never saw the slew of its inverter, which
# drives the eight tiles' clamp enable gates along the band (INVx1 _36369_, 1.399 ns at SS at 39 pins, run
# 15): the design is repaired once more with the case analysis lifted. The port's own net reaches the clock
# mux, which is kept as instantiated, and is held (RSZ-3006 stopped the stage in run 16)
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
