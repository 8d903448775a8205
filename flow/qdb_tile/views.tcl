# one corner a session: with several loaded, every view takes the slow clock-to-output. No driving cells
# (::tile_views), since write_timing_model adds the clock port's driver to every arc.
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set source $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

if {$corner eq "abstract"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl

# from the clock tree on, the views carry the tile's own insertion
set stage [string index $::env(VIEW_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
set ::tile_views 1
read_sdc $::env(SDC_FILE)

set parasitics [file rootname $source].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qdb_tile_$corner $::env(VIEW_OUT)
