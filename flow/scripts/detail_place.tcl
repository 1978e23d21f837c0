# Legal placement and the placed timing at the slow corner

source flow/scripts/load.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the scan ports and lockup latches are new since the last repair
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

# every cell and macro on both supply nets
check_power_grid -net VDD
check_power_grid -net VSS

# timing
set reports [file rootname $::env(OUT)]
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 5000 -format end -digits 3 > $reports/setup_ends.rpt
foreach unit {u_enc u_dec u_od u_sm u_regs u_mbist u_tap u_clkrst} {
  report_checks -path_delay max -path_group {clk aclk tck} -to [get_cells $unit/*] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout} -digits 3 > $reports/setup_$unit.rpt
}
report_design_area

write_db $::env(OUT)
write_def $reports.def
write_verilog $reports.v
