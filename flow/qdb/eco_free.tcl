# the detailed router treats held nets as fixed obstacles and cannot mend a short against one (run 21): the
# nets that ECO_DRC's markers name, and those with a pin within ECO_FREE_NEAR um of one, lose their wires for
# eco_route.tcl. Clock nets stay held, since their wires set the clock's arrivals.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set near [expr {round($::env(ECO_FREE_NEAR) * $units)}]

set in [open $::env(ECO_DRC)]
set lines [split [string trimright [read $in]] \n]
close $in
if {[llength $lines] % 3 != 0} {
  utl::error FLW 989 "eco free: $::env(ECO_DRC) has [llength $lines] lines, not three a violation"
}
set free [dict create]
set boxes {}
foreach {type_line srcs_line box_line} $lines {
  if {![regexp {^violation type: (.+)$} $type_line -> type] || ![regexp {^\s*srcs:(.*)$} $srcs_line -> srcs] ||
      ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box_line -> \
        x1 y1 x2 y2 layer]} {
    utl::error FLW 989 "eco free: unread violation in $::env(ECO_DRC): $type_line | $srcs_line | $box_line"
  }
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {[string match net:* $src]} {
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 989 "eco free: net of $src not found"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set free [$net getName] $net
      }
    }
  }
  lappend boxes [list [expr {round($x1 * $units) - $near}] [expr {round($y1 * $units) - $near}] \
    [expr {round($x2 * $units) + $near}] [expr {round($y2 * $units) + $near}]]
}
set named [dict size $free]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] < $x2 && $x1 < [$pin xMax] && [$pin yMin] < $y2 && $y1 < [$pin yMax]} {
          dict set free [$net getName] $net
        }
      }
      break
    }
  }
}
set freed 0
dict for {name net} $free {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
# fillers again in eco_route.tcl
remove_fillers
utl::info FLW 989 "eco free: [expr {[llength $lines] / 3}] markers, $named signal nets named, [dict size $free] nets in all, $freed wires taken off: [lrange [dict keys $free] 0 19]"
write_db $::env(ECO_OUT)
