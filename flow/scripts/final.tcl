# The final database, DEF and netlist, and the timing of the extracted layout in every mode

source flow/scripts/load_modes.tcl
set final [file rootname $::env(OUT)]

check_placement
check_antennas
write_db $::env(OUT)
write_def $final.def
write_verilog $final.v

report_scenes "final"
report_scene_paths $final
report_checks -path_delay max -scenes func_slow -group_path_count 5000 -format end -digits 3 > $final/setup_ends.rpt
report_clock_min_period -scenes func_slow
