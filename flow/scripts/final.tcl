# The final database, DEF and netlist, and the timing of the extracted layout

source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set final [file rootname $::env(OUT)]

check_placement
check_antennas
write_db $::env(OUT)
write_def $final.def
write_verilog $final.v

# The rules file holds one model, so both corners read the same parasitics.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_stage $final
report_checks -path_delay max -scenes slow -group_path_count 5000 -format end -digits 3 > $final/setup_ends.rpt
report_clock_min_period -scenes slow
