upf_version 2.1

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# tile outputs and their widths, each clamped in the top by g_clamp[t]/u_PORT
set tile_outputs {tq_credit 1 t_backlog 16 t_idle 1 tc_valid 1 tc_region 16 tc_count 3 d_valid 4 d_data 256 scan_out 8}

# supplies: VDD always on, VDD_SE switched by the package regulator, VSS shared
create_supply_port VDD -direction in
create_supply_port VDD_SE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SE -ports VDD_SE
connect_supply_net VSS -ports VSS
foreach tile $tiles {
  connect_supply_net VDD_SE -ports $tile/VDD
  connect_supply_net VSS -ports $tile/VSS
}

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SE -function {power VDD_SE} -function {ground VSS}

# VDD_SE has no switch on the die: it is an input that can be off
add_power_state SS_VDD \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_VDD_SE \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# domains: the top, both SRAMs and the clamps on VDD; the eight tiles on VDD_SE
create_power_domain PD_VDD -elements {.}
associate_supply_set SS_VDD -handle PD_VDD.primary
create_power_domain PD_VDD_SE -elements $tiles
associate_supply_set SS_VDD_SE -handle PD_VDD_SE.primary

# isolation by the clamps already in the RTL: t_idle clamps to 1, every other output to 0. Each tile's clamps
# have their own isolation signal clamp[t] = iso_tile[t] && !scan_mode, from that tile's copy of iso_active
# (g_clamp[t].u_iso_hold), so each tile has a strategy for each clamp value
foreach tile $tiles {
  set t [string range $tile 6 end]
  set low_ports {}
  set high_ports {}
  set low_cells {}
  set high_cells {}
  foreach {port width} $tile_outputs {
    for {set bit 0} {$bit < $width} {incr bit} {
      if {$width == 1} {
        set pin $tile/$port
      } else {
        set pin "$tile/$port\[$bit\]"
      }
      if {$port eq "t_idle"} {
        lappend high_ports $pin
        lappend high_cells [list "g_clamp\[$t\]/u_$port/g_or/g_bit\[$bit\]/u_cell" $pin]
      } else {
        lappend low_ports $pin
        lappend low_cells [list "g_clamp\[$t\]/u_$port/g_and/g_bit\[$bit\]/u_cell" $pin]
      }
    }
  }
  set_isolation ISO_TILE${t}_LOW -domain PD_VDD_SE -applies_to outputs -elements $low_ports \
    -clamp_value 0 -isolation_signal "clamp\[$t\]" -isolation_sense high -location parent \
    -isolation_supply_set SS_VDD -instance $low_cells
  set_isolation ISO_TILE${t}_HIGH -domain PD_VDD_SE -applies_to outputs -elements $high_ports \
    -clamp_value 1 -isolation_signal "clamp\[$t\]" -isolation_sense high -location parent \
    -isolation_supply_set SS_VDD -instance $high_cells
  # the clamps are sized and their threshold swapped by the flow's setup repair (7 of 2,448 in run 15)
  use_interface_cell CLAMP_TILE${t}_LOW -domain PD_VDD_SE -strategy ISO_TILE${t}_LOW \
    -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
  use_interface_cell CLAMP_TILE${t}_HIGH -domain PD_VDD_SE -strategy ISO_TILE${t}_HIGH \
    -lib_cells {OR2x2_ASAP7_75t_L OR2x4_ASAP7_75t_L OR2x6_ASAP7_75t_L OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL}
}
