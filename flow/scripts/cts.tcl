# Clock trees, then timing repair against the propagated clocks

source flow/scripts/load_corners.tcl
read_sdc $::env(SDC_FUNC)

# Trees start at the clock ports and pass the clock muxes in u_clkrst, so the
# clk and aclk trees hang below the mux outputs and every unit clock gate, and
# the SRAM clock pins are leaves of the same trees as the registers. The
# kit's fanout limit of 8 holds on clock nets too, so leaf clusters are 8 sinks
# at most. The skew bound keeps the tree builder from spending skew on data
# paths, because port budgets count from the mean arrival at the registers.
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage [file rootname $::env(OUT)]

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
