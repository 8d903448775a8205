# each DFFHQN becomes its scan twin SDFH of the same drive and Vt, under the same name and on the same nets;
# odb cannot swap masters with different pins, so the flop is rebuilt. SE joins scan_en here, SI at stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx} $name SDFHx twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no scan twin $twin for [$inst getName]"
  }

  set instance [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $instance]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 911 "$left flip-flops have no scan twin"
}
utl::info FLW 912 "$swapped flip-flops swapped to scan flip-flops"
