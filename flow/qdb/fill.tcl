# fillers of the routed top after the hold repair, in a session of their own: in the repair's session, after
# remove_fillers, filler_placement had not ended after 20 minutes (run 15); here it takes seconds
read_db $::env(FILL_DB)
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(FILL_DB)
