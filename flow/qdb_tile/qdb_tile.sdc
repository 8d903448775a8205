# times in ps, capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports core_clk]
  set clock scan_clk
} else {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  set clock core_clk
}
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# scan_en is 0 in func and 1 in shift at the top's ports; the flow leaves it free, so shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary: a top buffer drives every input and each output sees a clamp input on a short wire;
# the views for the top are written without drivers, since the top times its own
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# dispatch and completions, through the top band to the block's north pins
set_input_delay {*}$outside -max 690 [get_ports d_credit*]
set_input_delay {*}$outside -min 20 [get_ports d_credit*]
set_input_delay {*}$outside -max 570 [get_ports {c_valid* c_data*}]
set_input_delay {*}$outside -min 20 [get_ports {c_valid* c_data*}]
set_output_delay {*}$outside -max 690 [get_ports {d_valid* d_data*}]
set_output_delay {*}$outside -min 0 [get_ports {d_valid* d_data*}]

# spine, reports, records and configuration, to and from the top's registers at the band centre
set internal_inputs [get_ports {tq_valid tq_data* tc_ready cfg_* tile_id* rst_n scan_en}]
set internal_outputs [get_ports {tq_credit t_backlog* t_idle tc_valid tc_region* tc_count*}]
set_input_delay {*}$outside -max 600 $internal_inputs
set_input_delay {*}$outside -min 20 $internal_inputs
set_output_delay {*}$outside -max 600 $internal_outputs
set_output_delay {*}$outside -min 0 $internal_outputs

# scan chains, from and to the top's west scan ports
if {$mode eq "shift"} {
  set scan_delay 4000
} else {
  set scan_delay 600
}
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
