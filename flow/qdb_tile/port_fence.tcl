# port registers fenced by their pins, since the placer pulled them up to 69 um away towards their inner
# logic (place1)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc only_output {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
      set net [$iterm getNet]
    }
  }
  if {$outputs != 1} {
    return NULL
  }
  return $net
}

proc captured_by {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set next [only_output $inst]
    if {$next eq "NULL"} {
      continue
    }
    if {[repeater $inst]} {
      lappend found {*}[captured_by $next $gates]
    } elseif {$gates > 0} {
      lappend found {*}[captured_by $next [expr {$gates - 1}]]
    }
  }
  return $found
}

proc launched_from {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[flop $inst]} {
      return [list $inst]
    }
    if {[repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [launched_from [$input getNet]]
        }
      }
    }
  }
  return {}
}

# an input that reaches more than eight registers is a control net (rst_n); a data bit reaches at most its
# four input FIFO entries
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend registers {*}[launched_from $net]
  } else {
    set captured [captured_by $net 1]
    if {[llength $captured] <= 8} {
      lappend registers {*}$captured
    }
  }
}
set registers [lsort -unique $registers]

# fence height in whole rows
set area 0
foreach inst $registers {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows [expr {int(ceil(double($area) / $::env(TILE_FENCE_DENSITY) / [$core dx] / $row_height))}]
set bottom [expr {[$core yMax] - $rows * $row_height}]

set region [odb::dbRegion_create $block port_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region port_registers]
foreach inst $registers {
  $group addInst $inst
}
utl::info FLW 920 [format "%d port registers fenced in the top %d rows (%.2f um)" [llength $registers] $rows \
  [expr {double($rows * $row_height) / $dbu}]]
