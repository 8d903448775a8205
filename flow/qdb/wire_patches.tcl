# the router's patches (RECT in a wire) come from a DEF, since no path shape gives them: each is relative to
# the point before it, on the layer of its path or of the via before it. Returns net -> {layer x1 y1 x2 y2}
# in database units, for every net when wanted is empty.
proc wire_patches {block wanted def_file} {
  set tech [[$block getDataBase] getTech]
  write_def $def_file
  set patches [dict create]
  set in_def [open $def_file]
  set in_nets 0
  set name ""
  while {[gets $in_def line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
      set name [expr {[dict size $wanted] == 0 || [dict exists $wanted $net_name] ? $net_name : ""}]
      continue
    }
    if {$name eq "" || [string first "RECT" $line] < 0} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $line]
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      if {$token in {ROUTED NEW FIXED COVER}} {
        incr i
        set layer [lindex $tokens $i]
      } elseif {$token eq "("} {
        set end [lsearch -start $i $tokens ")"]
        lassign [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]] x y
        if {$x ne "*"} {
          set point_x $x
        }
        if {$y ne "*"} {
          set point_y $y
        }
        set i $end
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
        dict lappend patches $name [list $layer [expr {$point_x + $dx1}] [expr {$point_y + $dy1}] \
          [expr {$point_x + $dx2}] [expr {$point_y + $dy2}]]
        set i [expr {$i + 6}]
      } elseif {$token in {";" "+" TAPER VIRTUAL} || [string is integer -strict $token]} {
        continue
      } elseif {$token in {MASK TAPERRULE STYLE SHAPE}} {
        incr i
      } else {
        # a via: the path goes on on its other layer
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [$block findVia $token]
        }
        if {$via eq "NULL"} {
          close $in_def
          utl::error FLW 984 "wire patches: via $token of net $name not found"
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  close $in_def
  file delete $def_file
  return $patches
}
