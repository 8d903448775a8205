# the global route stage repairs setup only: hold is repaired one corner a session after the tree and after
# routing (flow/qdb/eco.tcl), since with two corners loaded the AXI clock's latency mixes them; here its hold
# repair chased -310 ps that one corner does not show, for 1,460 s (place9)
rename repair_timing_helper repair_timing_helper_both
proc repair_timing_helper {args} {
  repair_timing_helper_both -setup {*}$args
}
