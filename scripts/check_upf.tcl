set upf_file upf/qdb.upf
if {[info exists ::env(CHECK_UPF)]} {
  set upf_file $::env(CHECK_UPF)
}

# one line for the summary report: check, level, database, verdict and the figures gathered
set figures {}
proc summary {verdict} {
  puts "summary: upf qdb [file tail $::database] [join [linsert $::figures 0 $verdict] {, }]"
}
proc fail {text} {
  puts "check_upf: FAIL $text"
  lappend ::figures $text
  summary FAIL
  exit 1
}

# the top's database of the stage that make names; the synthesised netlist alone has no supply nets yet
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$database eq "" || $stage eq ""} {
  set database none
  fail "CHECK_DB and CHECK_STAGE name the database and its stage (make upf-check sets them)"
}
if {![file isfile $database]} {
  fail "no database $database"
}
if {![file exists $upf_file]} {
  fail "no UPF $upf_file"
}
puts "check_upf: UPF $upf_file"
puts "check_upf: netlist $database"
read_db $database
set block [ord::get_db_block]

set misses 0
proc miss {text} {
  incr ::misses
  if {$::misses <= 40} {
    puts "check_upf: MISS $text"
  }
}

# instance names as the netlist and the UPF write them: escapes dropped, hierarchy by "."
proc plain {name} {
  return [string map {\\ "" / .} $name]
}

proc port_key {pin} {
  set cut [string last / $pin]
  return "[plain [string range $pin 0 [expr {$cut - 1}]]]/[string range $pin [expr {$cut + 1}] end]"
}

# UPF 2.x commands that OpenROAD's read_upf does not define are recorded here; what it defines is its own
set ::upf [dict create ports {} nets {} connections {} sets {} handles {} states {} isolation {}]

proc upf_options {command arguments keys} {
  set options [dict create]
  set names {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {[string index $word 0] eq "-"} {
      if {$word ni $keys} {
        error "$command: option $word not known to the check"
      }
      set arguments [lassign $arguments value]
      dict lappend options $word $value
    } else {
      lappend names $word
    }
  }
  return [list $names $options]
}

proc upf_version {version} {
  dict set ::upf version $version
}

proc create_supply_port {args} {
  lassign [upf_options create_supply_port $args {-direction}] names options
  foreach name $names {
    dict set ::upf ports $name $options
  }
}

proc create_supply_net {args} {
  lassign [upf_options create_supply_net $args {-domain -resolve}] names options
  foreach name $names {
    dict set ::upf nets $name $options
  }
}

proc connect_supply_net {args} {
  lassign [upf_options connect_supply_net $args {-ports}] names options
  foreach name $names {
    foreach ports [dict get $options -ports] {
      foreach port $ports {
        set connected [expr {[dict exists $::upf connections $name] ? [dict get $::upf connections $name] : {}}]
        dict set ::upf connections $name [linsert $connected end $port]
      }
    }
  }
}

proc create_supply_set {args} {
  lassign [upf_options create_supply_set $args {-function}] names options
  foreach name $names {
    set functions [dict create]
    foreach function [dict get $options -function] {
      dict set functions {*}$function
    }
    dict set ::upf sets $name $functions
  }
}

proc associate_supply_set {args} {
  lassign [upf_options associate_supply_set $args {-handle}] names options
  foreach name $names {
    dict set ::upf handles [dict get $options -handle] $name
  }
}

# each -state takes a name and a body
proc add_power_state {name args} {
  while {[llength $args]} {
    set args [lassign $args option state body]
    if {$option ne "-state" || $body eq ""} {
      error "add_power_state: option $option not known to the check"
    }
    dict set ::upf states $name $state $body
  }
}

# set_isolation: OpenROAD stores the strategy; the elements, the supply and the named cells are recorded
rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
  set known {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location}
  set recorded {-elements -exclude_elements -isolation_supply_set -instance}
  lassign [upf_options set_isolation $args [concat $known $recorded]] names options
  set passed {}
  foreach key $known {
    if {[dict exists $options $key]} {
      lappend passed $key [lindex [dict get $options $key] 0]
    }
  }
  openroad_set_isolation $name {*}$passed
  foreach key $recorded {
    if {[dict exists $options $key]} {
      dict set ::upf isolation $name $key [lindex [dict get $options $key] 0]
    }
  }
}

if {[catch {read_upf -file $upf_file} message]} {
  fail "the UPF does not read: $message"
}

# supplies
foreach net {VDD VDD_SE VSS} {
  if {![dict exists $::upf nets $net]} {
    miss "supply net $net not declared"
  }
  set connected [expr {[dict exists $::upf connections $net] ? [dict get $::upf connections $net] : {}}]
  if {![dict exists $::upf ports $net] || $net ni $connected} {
    miss "supply port $net not declared or not connected to its net"
  }
}

# domains: the tile domain holds exactly the qdb_tile instances, the other holds the scope
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdb_tile"} {
    lappend tiles [plain [$inst getName]]
  }
}
set tiles [lsort $tiles]
set tile_domain ""
set top_domain ""
foreach domain [$block getPowerDomains] {
  set elements [lmap element [$domain getElements] {plain $element}]
  if {$elements eq {.}} {
    set top_domain $domain
  } elseif {[lsort $elements] eq $tiles} {
    set tile_domain $domain
  } else {
    miss "domain [$domain getName] holds [llength $elements] elements that are neither the scope nor the [llength $tiles] tiles"
  }
  if {[llength [$domain getPowerSwitches]]} {
    miss "domain [$domain getName] has a power switch; VDD_SE is switched off the die"
  }
}
if {[llength $tiles] != 8} {
  miss "[llength $tiles] qdb_tile instances, 8 expected"
}
if {$top_domain eq "" || $tile_domain eq ""} {
  fail "the UPF has no domain for the scope or none for the tiles"
}

# supply sets: tiles on VDD_SE, which has an off state; the top on VDD, which has none
set supply [dict create]
foreach {domain power} [list $top_domain VDD $tile_domain VDD_SE] {
  set handle "[$domain getName].primary"
  if {![dict exists $::upf handles $handle]} {
    miss "domain [$domain getName] has no primary supply set"
    continue
  }
  set set_name [dict get $::upf handles $handle]
  set functions [dict get $::upf sets $set_name]
  if {[dict get $functions power] ne $power || [dict get $functions ground] ne "VSS"} {
    miss "domain [$domain getName] is on $set_name ($functions), expected power $power and ground VSS"
  }
  dict set supply [$domain getName] [dict get $functions power]
  set off 0
  if {[dict exists $::upf states $set_name]} {
    dict for {state body} [dict get $::upf states $set_name] {
      if {[string match "*power == `{OFF}*" $body]} {
        incr off
      }
    }
  }
  if {$power eq "VDD_SE" && !$off} {
    miss "supply set $set_name of VDD_SE has no off state"
  }
  if {$power eq "VDD" && $off} {
    miss "supply set $set_name of VDD has an off state"
  }
}

# a net by its name as the UPF writes it: bus bits and escaped names match without their escapes
set ::net_by_name [dict create]
foreach net [$block getNets] {
  dict set ::net_by_name [plain [$net getName]] $net
}
proc find_net {name} {
  set key [plain $name]
  if {[dict exists $::net_by_name $key]} {
    return [dict get $::net_by_name $key]
  }
  foreach alias [signal_aliases $name] {
    if {[dict exists $::net_by_name $alias]} {
      return [dict get $::net_by_name $alias]
    }
  }
  return "NULL"
}

# synthesis keeps one name for the isolation signal clamp[t], often its name in one of the tile's clamp
# modules, g_clamp[t].u_PORT.clamp. Each signal's aliases are found once: the search reads every net
set ::aliases_of [dict create]
proc signal_aliases {name} {
  if {[dict exists $::aliases_of $name]} {
    return [dict get $::aliases_of $name]
  }
  set aliases {}
  if {[regexp {^clamp\[(\d+)\]$} [plain $name] -> tile]} {
    dict for {key net} $::net_by_name {
      if {[string match "g_clamp\\\[$tile\\\].u_*.clamp" $key]} {
        lappend aliases $key
      }
    }
  }
  dict set ::aliases_of $name $aliases
  return $aliases
}

# strategies: at the parent, on a clamp net, high active, supplied from VDD
set strategy_of [dict create]
set clamp_of [dict create]
set value_of [dict create]
set cells_of [dict create]
foreach strategy [$tile_domain getIsolations] {
  set name [$strategy getName]
  set signal [$strategy getIsolationSignal]
  if {[$strategy getLocation] ne "parent"} {
    miss "strategy $name at [$strategy getLocation], expected parent"
  }
  if {[$strategy getIsolationSense] ne "high" || [find_net $signal] eq "NULL"} {
    miss "strategy $name: isolation signal $signal ([$strategy getIsolationSense]) is not a high-active net of the netlist"
  }
  if {[$strategy getAppliesTo] ne "outputs"} {
    miss "strategy $name applies to [$strategy getAppliesTo], expected outputs"
  }
  set recorded [expr {[dict exists $::upf isolation $name] ? [dict get $::upf isolation $name] : {}}]
  if {![dict exists $recorded -isolation_supply_set] ||
      [dict get $::upf handles "[$top_domain getName].primary"] ne [dict get $recorded -isolation_supply_set]} {
    miss "strategy $name is not supplied from the top's supply set"
  }
  dict set value_of $name [$strategy getClampValue]
  dict set cells_of $name [lmap master [$strategy getIsolationCells] {$master getName}]
  dict set signal_of $name $signal
  foreach pair [expr {[dict exists $recorded -instance] ? [dict get $recorded -instance] : {}}] {
    lassign $pair cell pin
    set key [port_key $pin]
    if {[dict exists $clamp_of $key]} {
      miss "$pin is named twice in the UPF's clamps"
    }
    dict set clamp_of $key [list [plain $cell] $name]
  }
  dict set strategy_of $name [dict create \
    elements [lmap pin [expr {[dict exists $recorded -elements] ? [dict get $recorded -elements] : {}}] {port_key $pin}] \
    excluded [lmap pin [expr {[dict exists $recorded -exclude_elements] ? [dict get $recorded -exclude_elements] : {}}] {port_key $pin}]]
}

# the strategy that covers a tile output: one naming it wins over one for the whole domain
proc covering {key} {
  set named {}
  set whole {}
  dict for {name scope} $::strategy_of {
    if {$key in [dict get $scope excluded]} {
      continue
    }
    if {$key in [dict get $scope elements]} {
      lappend named $name
    } elseif {![llength [dict get $scope elements]]} {
      lappend whole $name
    }
  }
  if {[llength $named]} {
    return $named
  }
  return $whole
}

proc is_buffer {inst} {
  return [regexp {^(CK)?(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(CK)?INV} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the isolation signal of tile t is clamp[t] = iso_tile[t] && !scan_mode in the RTL (qdb.sv), iso_tile[t] being
# the output of that tile's copy of iso_active, g_clamp[t].u_iso_hold
proc signal_sources {signal} {
  if {![regexp {^clamp\[(\d+)\]$} [plain $signal] -> tile]} {
    return {}
  }
  return [lsort [list port:scan_mode "register:g_clamp\[$tile\].u_iso_hold"]]
}

# input cone sources of a gate
proc cone_sources {inst} {
  set found {}
  set seen {}
  set work [list $inst]
  while {[llength $work] && [llength $seen] < 256} {
    set work [lassign $work cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      foreach bterm [$net getBTerms] {
        lappend found port:[$bterm getName]
      }
      set source [driver $net]
      if {$source eq ""} {
        continue
      }
      set from [$source getInst]
      if {[[$from getMaster] isSequential]} {
        regsub {\$_.*$} [plain [$from getName]] "" name
        lappend found register:$name
      } else {
        lappend work $from
      }
    }
  }
  return [lsort -unique $found]
}

# from a clamp's enable pin back through buffers and inverters to the isolation signal
proc enable_path {iterm signal} {
  set inverters 0
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list "" $inverters]
    }
    if {[plain [$net getName]] eq [plain $signal] || [plain [$net getName]] in [signal_aliases $signal]} {
      return [list $signal $inverters]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list "" $inverters]
    }
    set inst [$source getInst]
    if {[is_inverter $inst]} {
      incr inverters
    } elseif {![is_buffer $inst]} {
      # synthesis may fold the signal's own gate into the clamp's enable logic; the signal is then
      # reached when that cone reads only the signal's sources (its polarity is left to the iso-sim)
      if {[cone_sources $inst] eq [signal_sources $signal]} {
        return [list $signal folded]
      }
      return [list "" $inverters]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return [list "" $inverters]
}

# tile outputs against their clamps
set tile_boxes {}
foreach name $tiles {
  lappend tile_boxes [[$block findInst $name] getBBox]
}
set outputs 0
set low 0
set high 0
set clamps {}
foreach name $tiles {
  set tile [$block findInst $name]
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set key "$name/[[$iterm getMTerm] getName]"
    set strategies [covering $key]
    if {[llength $strategies] != 1} {
      miss "$key: covered by [llength $strategies] isolation strategies"
      continue
    }
    set strategy [lindex $strategies 0]
    if {![dict exists $clamp_of $key]} {
      miss "$key: no clamp named in the UPF"
      continue
    }
    lassign [dict get $clamp_of $key] cell named_strategy
    if {$named_strategy ne $strategy} {
      miss "$key: clamp named under $named_strategy, covered by $strategy"
    }

    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "$key: unconnected"
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      miss "$key: drives [llength $loads] pins and [llength [$net getBTerms]] ports, expected one clamp"
      continue
    }
    set load [lindex $loads 0]
    set clamp [$load getInst]
    set master [[$clamp getMaster] getName]
    if {[plain [$clamp getName]] ne $cell} {
      miss "$key: drives [plain [$clamp getName]], the UPF names $cell"
    }
    set value [dict get $value_of $strategy]
    set kind [expr {$value eq "1" ? "OR2" : "AND2"}]
    if {![regexp "^${kind}x\[0-9\]+_ASAP7_75t_" $master] || $master ni [dict get $cells_of $strategy]} {
      miss "$key: clamp $master under $strategy (clamp $value), expected one of [dict get $cells_of $strategy]"
    }
    lappend clamps [$clamp getName]
    if {$kind eq "OR2"} {
      incr high
    } else {
      incr low
    }

    # the other input: the isolation signal, inverted once for an AND2 as in the RTL
    set enable ""
    foreach input [$clamp getITerms] {
      if {[$input isInputSignal] && $input ne $load} {
        set enable $input
      }
    }
    lassign [enable_path $enable [dict get $signal_of $strategy]] reached inverters
    set wanted [expr {$kind eq "AND2" ? 1 : 0}]
    if {$reached eq "" || ($inverters ne "folded" && $inverters != $wanted)} {
      miss "$key: clamp enable does not reach [dict get $signal_of $strategy] through $wanted inverter(s) and buffers"
    }

    # on VDD, outside the tiles
    if {[string match u_tile* [plain [$clamp getName]]]} {
      miss "$key: clamp [plain [$clamp getName]] inside a tile"
    }
    if {[$clamp isPlaced]} {
      set box [$clamp getBBox]
      foreach tile_box $tile_boxes {
        if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin] &&
            [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
          miss "$key: clamp placed over a tile"
        }
      }
    }
  }
}
if {[llength [lsort -unique $clamps]] != [llength $clamps]} {
  miss "a clamp serves more than one tile output"
}

# every UPF clamp names an output of the netlist
dict for {key entry} $clamp_of {
  lassign [split $key /] name port
  set tile [$block findInst $name]
  if {$tile eq "NULL" || [$tile findITerm $port] eq "NULL"} {
    miss "the UPF names a clamp for $key, which the netlist does not have"
  }
}

# supply pins against the domains
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
  }
}
set on_vdd 0
set on_vdd_se 0
set wrong 0
foreach inst [$block getInsts] {
  set domain [expr {[plain [$inst getName]] in $tiles ? [$tile_domain getName] : [$top_domain getName]}]
  if {$domain eq [$tile_domain getName]} {
    incr on_vdd_se
  } else {
    incr on_vdd
  }
  if {!$supply_nets} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$type eq "POWER" ? [dict get $supply $domain] : "VSS"}]
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$actual ne $expected} {
      incr wrong
      if {$wrong <= 10} {
        miss "[plain [$inst getName]]/[[$iterm getMTerm] getName] on $actual, its domain $domain is on $expected"
      }
    }
  }
}
if {$wrong > 10} {
  miss "[expr {$wrong - 10}] more supply pins off their domain's supply"
}

puts "check_upf: domains [$top_domain getName] on [dict get $supply [$top_domain getName]] ($on_vdd instances), [$tile_domain getName] on [dict get $supply [$tile_domain getName]] ($on_vdd_se instances)"
puts "check_upf: tile outputs $outputs, clamps AND2 $low, OR2 $high"
lappend figures "tile outputs $outputs" "clamps AND2 $low, OR2 $high"
if {$supply_nets} {
  puts "check_upf: supply pins checked on $supply_nets supply nets, $wrong off their domain's supply"
  lappend figures "supply pins off their domain's supply $wrong on $supply_nets supply nets"
} elseif {$stage eq "synth"} {
  puts "check_upf: note: the synthesised netlist has no supply nets, supply pins not checked"
  lappend figures "supply pins not checked (synthesised netlist)"
} else {
  miss "no supply nets in $database (stage $stage), so no supply pin checked"
}
if {$misses} {
  puts "check_upf: FAIL $misses misses"
  summary "FAIL $misses misses"
  exit 1
}
puts "check_upf: PASS"
summary PASS
