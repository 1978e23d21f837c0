# Timing view of the block at one corner

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and would hide hold misses at the top.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
source $::env(RC_FILE)
read_spef $::env(SPEF)

# The constraints leave out set_driving_cell, which the model would count
# into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) \
  $::env(VIEWS)/$::env(TOP)_$::env(CORNER).lib
