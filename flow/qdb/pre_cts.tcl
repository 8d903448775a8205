# the tree builder puts SRAMs and tile clock pins on one macro tree; the SRAMs' clock pins are taken off
# the clock net here and hung on the nearest register leaf after the tree (post_cts.tcl)
global qdb_sram_clock_pins qdb_sram_clock_flops
set qdb_sram_clock_pins {}
set qdb_sram_clock_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    if {[llength $qdb_sram_clock_flops] == 0} {
      foreach load [[$iterm getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend qdb_sram_clock_flops [[$load getInst] getName]
        }
      }
    }
    lappend qdb_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "SRAM clock pins off the tree: [llength $qdb_sram_clock_pins], registers on their net: [llength $qdb_sram_clock_flops]"
