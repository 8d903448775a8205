lassign $argv kit_dir out_file

# flip-flop outputs change 20 ps after the clock, so a register behind a deeper clock branch (a clock gate or a
# tree buffer, both zero-delay) still samples the old value of a register on a shallower branch
set clock_to_output 0.02

set sources [lsort [glob $kit_dir/asap7sc7p5t_*_RVT_*.v]]
lappend sources $kit_dir/empty.v

set primitives [dict create]
set modules {}
foreach source $sources {
  set handle [open $source]
  set block ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block ""
    }
    append block $line "\n"
    if {[regexp {^endprimitive} $line]} {
      # each kit file repeats the primitives it uses
      if {![dict exists $primitives $name]} {
        dict set primitives $name $block
      }
    } elseif {[regexp {^endmodule} $line] && [string match *_ASAP7_75t_R $name]} {
      lappend modules $name $block
    }
  }
  close $handle
}

set handle [open [lindex $sources 0]]
set header [regexp -inline -line {^(?://[^\n]*\n)+} [read $handle]]
close $handle

set out [open $out_file w]
puts $out [lindex $header 0]
puts $out "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $out "$block\n"
}

# the kit models RVT cells only: one copy for each Vt flavour that the netlists use, and the kit's own names
# for the physical cells (taps, fill, decap)
set count 0
foreach suffix {L SL R} {
  foreach {name block} $modules {
    if {$suffix eq "R" && ![regexp {^module\s+\w+\s*;} $block]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      regsub -all {buf \((Q|QN), } $block "buf #($clock_to_output) (\\1, " block
    }
    # Icarus has no edge-sensitive ifnone path; the paths carry no delay here
    regsub -all -line {^\s*ifnone \((pos|neg)edge.*\n} $block {} block
    regsub -all {_ASAP7_75t_R\M} $block "_ASAP7_75t_$suffix" block
    puts $out "`celldefine\n$block\n`endcelldefine\n"
    incr count
  }
}
close $out
puts "[dict size $primitives] primitives and $count cell models in $out_file"
