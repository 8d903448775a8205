set level qdb_tile
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set chains [dict get {qdb_tile 8 qdb 6} $level]
set tile_chains 8
set tiles 8

# one line for the summary report: check, level, database, verdict and the figures gathered
set figures {}
proc summary {verdict} {
  puts "summary: scan $::level [file tail $::database] [join [linsert $::figures 0 $verdict] {, }]"
}

# the database of the stage that make names
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq ""} {
  puts "check_scan: FAIL CHECK_DB names the database (make scan-check sets it)"
  set database none
  lappend figures "no database named"
  summary FAIL
  exit 1
}
if {![file isfile $database]} {
  puts "check_scan: FAIL no database $database"
  lappend figures "no database $database"
  summary FAIL
  exit 1
}
puts "check_scan: $level database $database"
read_db $database
set block [ord::get_db_block]

set misses 0
proc miss {text} {
  incr ::misses
  if {$::misses <= 40} {
    puts "check_scan: MISS $text"
  }
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(CK)?(BUF|HB[0-9])} [master $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(CK)?INV} [master $inst]]
}

proc is_scan {inst} {
  return [string match SDF* [master $inst]]
}

# a tile chain's gate at the west pins: an AND2 whose B pin scan_mode drives through buffers
proc is_scan_gate {inst pin} {
  if {![regexp {u_scan_(in|out)_gate} [$inst getName]] || ![regexp {^AND2x} [master $inst]] || $pin ne "A"} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_mode"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan pins a net reaches through buffers, inverters and scan_mode gates: SI pins, scan_out ports, the
# tiles' scan_in pins
proc reach {net} {
  set sinks {}
  set seen {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan $inst] && $pin eq "SI"} {
        lappend sinks [list flop $iterm $inverted]
      } elseif {[master $inst] eq "qdb_tile" && [string match scan_in* $pin]} {
        lappend sinks [list tile $iterm $inverted]
      } elseif {[is_buffer $inst] || [is_scan_gate $inst $pin]} {
        lappend front [list [output_net $inst] $inverted]
      } elseif {[is_inverter $inst]} {
        lappend front [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return $sinks
}

proc sink_name {sink} {
  lassign $sink kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# scan flip-flops and the rest
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan $inst]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} [master $inst]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flip-flops are not scan flip-flops, first [lindex $plain_flops 0] ([master [$block findInst [lindex $plain_flops 0]]])"
}

# the level's own chains
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    miss "chain $chain: no scan_in\[$chain\] port or net"
    continue
  }
  set net [$input getNet]
  set last "scan_in\[$chain\]"
  set length 0
  set inverted 0
  set ended 0
  while {!$ended} {
    set sinks [reach $net]
    if {[llength $sinks] == 0} {
      miss "chain $chain: cut after $last ($length flip-flops traced)"
      break
    }
    if {[llength $sinks] > 1} {
      miss "chain $chain: branches after $last to [join [lmap sink [lrange $sinks 0 2] {sink_name $sink}] {, }]"
      break
    }
    lassign [lindex $sinks 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          miss "chain $chain: ends on [$object getName]"
        }
        set ended 1
      }
      tile {
        miss "chain $chain: enters [[$object getInst] getName] after $last"
        break
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $on_chain [$inst getName]]} {
          miss "chain $chain: [$inst getName] already on chain [dict get $on_chain [$inst getName]]"
          break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set inverted [expr {!$inverted}]
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  if {$ended} {
    lappend lengths $length
    puts "check_scan: chain $chain scan_in\[$chain\] to scan_out\[$chain\]: $length flip-flops, inverting $inverted"
  }
}
if {[llength $lengths] != $chains} {
  miss "[llength $lengths] of $chains chains traced from scan_in to scan_out"
}
lappend figures "chains [llength $lengths] of $chains"
if {[llength $lengths]} {
  lappend figures "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops a chain"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chain lengths differ by $spread, at most 1 allowed"
  }
}
if {[dict size $on_chain] != $scan_flops} {
  miss "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flip-flops on no chain"
}

# SE on scan_en, through buffers and an even number of inverters
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 1 the net carries scan_en, 2 its inverse, 0 neither
set verdicts [dict create]
proc enable_verdict {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  if {[dict exists $::verdicts $net]} {
    return [dict get $::verdicts $net]
  }
  set verdict 0
  if {"scan_en" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set verdict 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_buffer $driver]} {
        set verdict [enable_verdict [input_net $driver] [expr {$depth + 1}]]
      } elseif {[is_inverter $driver]} {
        set verdict [lindex {0 2 1} [enable_verdict [input_net $driver] [expr {$depth + 1}]]]
      }
    }
  }
  dict set ::verdicts $net $verdict
  return $verdict
}

set off_enable 0
foreach inst [$block getInsts] {
  if {[is_scan $inst] && [enable_verdict [[$inst findITerm SE] getNet] 0] != 1} {
    incr off_enable
    if {$off_enable <= 5} {
      miss "[$inst getName]/SE is not driven from scan_en"
    }
  }
}
if {$off_enable > 5} {
  miss "[expr {$off_enable - 5}] more SE pins not driven from scan_en"
}

# domains: a tile is VDD_SE; at the top no chain enters a tile, and each tile's chains pass only through buffers
# and their scan_mode gates to its scan_in pins, and from its scan_out pins through their clamps and gates to
# the top's ports
set passes 0
if {$level eq "qdb"} {
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set inst [$block findInst "u_tile$tile"]
    if {$inst eq "NULL" || [master $inst] ne "qdb_tile"} {
      miss "no tile u_tile$tile"
      continue
    }
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$chains + $tile * $tile_chains + $chain}]
      set name "u_tile$tile chain $chain"
      set input [$block findBTerm "scan_in\[$bit\]"]
      set sinks [expr {$input eq "NULL" ? {} : [reach [$input getNet]]}]
      if {[llength $sinks] != 1 || [sink_name [lindex $sinks 0]] ne "u_tile$tile/scan_in\[$chain\]"} {
        miss "$name: scan_in\[$bit\] reaches [join [lmap sink $sinks {sink_name $sink}] {, }], not u_tile$tile/scan_in\[$chain\] alone"
        continue
      }

      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not [$net getITerms] [$inst findITerm "scan_out\[$chain\]"]]}]
      if {[llength $loads] != 1 || ![regexp {^(AND2|OR2)x} [master [[lindex $loads 0] getInst]]]} {
        miss "$name: u_tile$tile/scan_out\[$chain\] does not drive exactly one clamp"
        continue
      }
      set clamp [[lindex $loads 0] getInst]
      set sinks [reach [output_net $clamp]]
      if {[llength $sinks] != 1 || [sink_name [lindex $sinks 0]] ne "scan_out\[$bit\]"} {
        miss "$name: clamp [$clamp getName] reaches [join [lmap sink $sinks {sink_name $sink}] {, }], not scan_out\[$bit\] alone"
        continue
      }
      incr passes
    }
  }
  puts "check_scan: tile chains passed through the top: $passes of [expr {$tiles * $tile_chains}]"
  lappend figures "tile chains through the top $passes of [expr {$tiles * $tile_chains}]"
  puts "check_scan: domains: top chains on VDD, tile chains on VDD_SE inside the tiles"
} else {
  puts "check_scan: domains: every chain inside the tile, on VDD_SE"
}

puts "check_scan: scan flip-flops $scan_flops, on chains [dict size $on_chain], chains [llength $lengths] of $chains"
lappend figures "scan flip-flops on chains [dict size $on_chain] of $scan_flops" "SE pins off scan_en $off_enable"
if {$misses} {
  puts "check_scan: FAIL $misses misses"
  summary "FAIL $misses misses"
  exit 1
}
puts "check_scan: PASS"
summary PASS
