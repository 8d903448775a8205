# clock-skew ECO on the cleaned, routed top: each register of ECO_SKEW_REGS whose clock comes from a buffer
# that drives that register alone moves to the buffer's input net, and the buffer goes, one buffer's delay
# earlier. Run 24: g_clamp[7].u_iso_hold, alone at x 538 um, came 60.4 ps after the registers' mean at SS
# (sign-off's port skew limit 58.8 ps) behind clkbuf_feeder_13, 115 um of wire, clkbuf_feeder_14 (BUFx24,
# beside it) and clkbuf_leaf_35_clk_top_regs_span5 (BUFx12, beside it, one load). The input net loses its
# wire, so that flow/qdb/eco_route.tcl routes it again with every other net held; fillers go and come back
# there. A register that does not match fails the stage.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set moved 0
foreach name $::env(ECO_SKEW_REGS) {
  # the database's names keep the netlist's escaped brackets
  set reg [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$reg eq "NULL"} {
    utl::error FLW 960 "eco skew: register $name not found"
  }
  set clock_pin [$reg findITerm CLK]
  set net [$clock_pin getNet]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
    utl::error FLW 961 "eco skew: $name is not the only load of a clock buffer ([$net getName], $loads loads)"
  }
  set input_net [[$driver findITerm A] getNet]
  set buffer_name [$driver getName]
  set net_name [$net getName]
  $clock_pin disconnect
  $clock_pin connect $input_net
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  utl::info FLW 962 "eco skew: $name moved from $net_name to [$input_net getName], $buffer_name removed"
  incr moved
}
remove_fillers
utl::info FLW 963 "eco skew: $moved registers moved"
write_db $::env(ECO_OUT)
