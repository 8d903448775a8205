# setup repair of the placed top, then legalisation; the stock place stage has no repair_timing. The place
# stage drops SKIP_PIN_SWAP, so the flag is given here. Cells added here join the supplies at once.
estimate_parasitics -placement
puts "QDB setup slack before repair: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
repair_timing_helper -setup -skip_pin_swap
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
puts "QDB setup slack after repair: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
source $::env(QDB_SUPPLIES)
