set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

set core_period 1176.0
set scan_period 10000.0

# data ports
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] ne [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if {[get_name $port] ne "clk_axi_out"} {
    lappend data_outputs $port
  }
}

# axi clock gate
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*" *axi*]

if {$mode eq "func"} {

  # func: core_clk through the clock mux
  create_clock -name core_clk -period $core_period [get_ports core_clk]

  # the mux selects core_clk and scan flops capture, so scan_clk reaches no register
  set_case_analysis 0 [get_ports scan_mode]
  # scan flops take D in func. The flow leaves scan_en free, so that its loads are buffered and the scan
  # paths get hold repair.
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # scan_en is 0 whenever scan_mode is (assertion scan_en_static in qdb.sv), so its own paths are false
    # in func; timed, they led the flow's repair (run 11)
    set_false_path -from [get_ports scan_en]
  }

  # axi_clk: the gate passes every other core_clk edge, so its first period spans edges 1, 3 and 5
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]

  # forwarded copy of axi_clk at the west edge; the AXI master times its ports against it
  create_generated_clock -name axi_clk_fwd -source [get_pins -of_objects $axi_gate -filter "direction == output"] \
    -divide_by 1 [get_ports clk_axi_out]

  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]

} else {

  # shift: scan_clk through the clock mux
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

  # the mux selects scan_clk, so core_clk reaches no register
  set_case_analysis 1 [get_ports scan_mode]
  # every scan flop shifts
  set_case_analysis 1 [get_ports scan_en]

  # scan_clk passes the axi clock gate, whose test pin is scan_en, and leaves on clk_axi_out
  create_generated_clock -name axi_clk_fwd -source [get_ports scan_clk] -divide_by 1 [get_ports clk_axi_out]

  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
}

# drivers and loads of the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# slew limit on every pin at the kit cells' 320 ps, since the tile's Liberty gives its inputs no limit while
# each input meets a kit cell inside the tile (run 18)
set_max_transition 320 [current_design]

# derates: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

  set core_outside [at_mean_arrival core_clk]

  # rasterizer input and retire stream
  set rast_ret_in [get_ports {rast_valid rast_data[*] ret_ready}]
  set rast_ret_out [get_ports {rast_ready ret_valid ret_data[*]}]
  set_input_delay {*}$core_outside -max 530 $rast_ret_in
  set_input_delay {*}$core_outside -min 0 $rast_ret_in
  set_output_delay {*}$core_outside -max 530 $rast_ret_out
  set_output_delay {*}$core_outside -min 0 $rast_ret_out

  # dispatch ports and their credits
  set disp_in [get_ports {disp_credit[*]}]
  set disp_out [get_ports {disp_valid[*] disp_data[*]}]
  set_input_delay {*}$core_outside -max 590 $disp_in
  set_input_delay {*}$core_outside -min 0 $disp_in
  set_output_delay {*}$core_outside -max 590 $disp_out
  set_output_delay {*}$core_outside -min 0 $disp_out

  # completion returns
  set cmpl_in [get_ports {cmpl_valid[*] cmpl_data[*]}]
  set_input_delay {*}$core_outside -max 470 $cmpl_in
  set_input_delay {*}$core_outside -min 0 $cmpl_in

  # AXI4-Lite against the forwarded clock
  set axi_in [get_ports -filter "direction == input" axi_*]
  set axi_out [get_ports -filter "direction == output" axi_*]
  set_input_delay -clock axi_clk_fwd -max 940 $axi_in
  set_input_delay -clock axi_clk_fwd -min 0 $axi_in
  set_output_delay -clock axi_clk_fwd -max 940 $axi_out
  set_output_delay -clock axi_clk_fwd -min 0 $axi_out

  # reset and test ports, scan_clk included, 30% of the period
  set other_in [get_ports {rst_n scan_clk scan_mode scan_en scan_in[*]}]
  set other_out [get_ports {scan_out[*]}]
  set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $other_in
  set_input_delay {*}$core_outside -min 0 $other_in
  set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $other_out
  set_output_delay {*}$core_outside -min 0 $other_out

} else {

  # every port, scan ports and core_clk included, 30% of the period
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max [expr {0.3 * $scan_period}] $data_inputs
  set_input_delay {*}$scan_outside -min 0 $data_inputs
  set_output_delay {*}$scan_outside -max [expr {0.3 * $scan_period}] $data_outputs
  set_output_delay {*}$scan_outside -min 0 $data_outputs
}
