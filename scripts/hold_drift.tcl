# usage: tclsh scripts/hold_drift.tcl BEFORE AFTER LOW HIGH (tables of hold_study.tcl)
lassign $argv before_file after_file low high
proc load_table {file} {
  set table {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line name kind slack
    dict set table $name [list $kind $slack]
  }
  close $in
  return $table
}
set before [load_table $before_file]
set after [load_table $after_file]
set changes {}
dict for {name entry} $before {
  lassign $entry kind slack
  if {$slack < $low || $slack >= $high || ![dict exists $after $name]} {
    continue
  }
  dict lappend changes $kind [expr {[lindex [dict get $after $name] 1] - $slack}]
}
foreach kind [lsort [dict keys $changes]] {
  set values [lsort -real [dict get $changes $kind]]
  set count [llength $values]
  set percentile [lindex $values [expr {int(0.01 * $count)}]]
  set median [lindex $values [expr {$count / 2}]]
  puts [format "DRIFT %-16s %5d endpoints: min %.1f, 1%% %.1f, median %.1f, max %.1f ps" $kind $count \
    [lindex $values 0] $percentile $median [lindex $values end]]
}
