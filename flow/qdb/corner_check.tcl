# the router's rule check for eco_corner.tcl, without the guides
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_CHECK_IN)
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
drt::check_drc -output_file $::env(ECO_CHECK_OUT) -marker_name eco_corner
