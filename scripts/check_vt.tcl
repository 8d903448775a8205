set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set limit [expr {[info exists ::env(CHECK_SLVT_MAX_PCT)] ? $::env(CHECK_SLVT_MAX_PCT) : ""}]

# one line for the summary report: check, level, database, verdict and the figures gathered
set figures {}
proc summary {verdict} {
  puts "summary: vt $::level [file tail $::database] [join [linsert $::figures 0 $verdict] {, }]"
}
proc fail {text} {
  puts "check_vt: FAIL $text"
  lappend ::figures $text
  summary FAIL
  exit 1
}

if {$level eq "" || $database eq "" || ![string is double -strict $limit]} {
  set database none
  fail "CHECK_LEVEL, CHECK_DB and CHECK_SLVT_MAX_PCT name the level, the database and the limit (make vt-check sets them)"
}
if {![file isfile $database]} {
  fail "no database $database"
}
puts "check_vt: $level database $database"
read_db $database
set block [ord::get_db_block]

# standard cells by threshold flavour; taps, fillers and decaps aside
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts $flavour
  incr cells
}
if {!$cells} {
  fail "no standard cell in $database"
}

set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "check_vt: cells %d, LVT %d, SLVT %d, RVT %d, SLVT share %.1f%%, limit %s%%" $cells [dict get $counts L] \
  [dict get $counts SL] [dict get $counts R] $slvt $limit]
lappend figures [format "SLVT %.1f%% of %d cells (limit %s%%)" $slvt $cells $limit] \
  "LVT [dict get $counts L], SLVT [dict get $counts SL], RVT [dict get $counts R]"
if {$slvt > $limit} {
  puts "check_vt: MISS SLVT share [format %.1f $slvt]% is over $limit%"
  puts "check_vt: FAIL 1 misses"
  summary "FAIL 1 misses"
  exit 1
}
puts "check_vt: PASS"
summary PASS
