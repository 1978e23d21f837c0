# Hand-off views of the block: abstract LEF and the constraints as built

source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
write_sdc -digits 4 $::env(VIEWS)/$::env(TOP).sdc
