# setup only: hold is repaired one corner a session after the tree and after routing (eco.tcl), since with
# two corners loaded the AXI clock's latency mixes them (place9)
rename repair_timing_helper repair_timing_helper_both
proc repair_timing_helper {args} {
  repair_timing_helper_both -setup {*}$args
}
