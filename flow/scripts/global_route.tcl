# Global routing, repair on the routed estimates and a second routing of what changed

source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set reports [file rootname $::env(OUT)]
file mkdir $reports

# Metal2 and Metal3 are kept below their track count, which shortens detailed
# routing. More reserve (0.65 and 0.5) overflowed at the macros' pin rows and
# channel mouths, and once the ports had buffers 0.5 and 0.4 did too.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

global_route -congestion_report_file $reports/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min

# repair
# Extracted wires load the drivers more than these estimates, so the limits
# keep a margin here.
global_route -start_incremental
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_stage $reports

write_db $::env(OUT)
write_def $reports.def
