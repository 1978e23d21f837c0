# Outline, rows and routing tracks

source flow/scripts/load.tcl

# The core is fixed by the floorplan of the specification, and the die adds a
# margin of whole sites and rows for the pins.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_right [expr {$margin_x + $::env(CORE_WIDTH)}]
set core_top [expr {$margin_y + $::env(CORE_HEIGHT)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]

# The kit's own pitches miss the cell grid, so Metal1 to Metal5 get the site
# width across and a ninth of the row height upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(OUT)
