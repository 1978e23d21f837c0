# Antenna repair on the global routes

source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -allow_congestion

# The diode is barred from synthesis and repair only.
unset_dont_use [get_lib_cells $::env(ANTENNA_DIODE)]

# The margin leaves room for the detailed routes, which run longer than the
# global ones.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
check_antennas

estimate_parasitics -global_routing
report_stage [file rootname $::env(OUT)]

write_db $::env(OUT)
