# Parasitics of a routed layout

source flow/scripts/load_corners.tcl

# The extraction drops the router's patches from the database in memory, so
# this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
