# usage: openroad -exit scripts/hold_buffers.tcl, with HOLD_BEFORE and HOLD_AFTER (databases before and after)
set before [odb::dbDatabase_create]
odb::read_db $before $::env(HOLD_BEFORE)
array set old {}
foreach inst [[[$before getChip] getBlock] getInsts] {
  set old([$inst getName]) 1
}
read_db $::env(HOLD_AFTER)
set block [ord::get_db_block]
array set added {}
foreach inst [$block getInsts] {
  if {![info exists old([$inst getName])] && [[$inst getMaster] getType] eq "CORE"} {
    set added([$inst getName]) $inst
  }
}
puts "new cells: [array size added]"

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$name eq "qdb_tile"} {
    return "tile input"
  } elseif {[string match fakeregfile* $name]} {
    return "register file"
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    return "register $pin"
  } elseif {[string match ICG* $name]} {
    return "clock gate $pin"
  }
  return "logic [regsub {_ASAP7.*} $name {}]"
}

array set count {}
foreach name [array names added] {
  set kinds {}
  set nets {}
  foreach iterm [$added($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[info exists added([$load getName])] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      lappend kinds [sink_kind $iterm]
    }
    if {[llength [$net getBTerms]]} {
      lappend kinds "output port"
    }
  }
  incr count([join [lsort -unique $kinds] " + "])
}
foreach kinds [lsort [array names count]] {
  puts [format "CELLS %6d  %s" $count($kinds) $kinds]
}
