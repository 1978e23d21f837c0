# Filler cells in the gaps of the rows

source flow/scripts/load_corners.tcl

# Only plain fill: the decap cells break the kit's Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT)
