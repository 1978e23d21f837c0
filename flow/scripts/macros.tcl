# Macro places from the data flow

source flow/scripts/load.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)
set site_width 0.48
set row_height 3.78

# A macro's corner goes on the site and row grid of the core, rounded toward
# the core's middle so that nothing leaves the core.
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc macros_under {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc size_of {name} {
  set master [[$::block findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc put {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %s at %.2f %.2f %s" $name $x $y $orientation]
}

# A column of five two-port macros from the north edge down: the upper of each
# pair faces south (R0) and the lower north (MX) across a shared pin channel,
# pairs stand back to back, and the last faces south toward the logic.
proc stack_column {names side} {
  set y $::core_top
  set orientations {R0 MX R0 MX R0}
  set gaps [list $::env(PIN_CHANNEL) [expr {2 * $::halo}] $::env(PIN_CHANNEL) [expr {2 * $::halo}] 0]
  foreach name $names orientation $orientations gap $gaps {
    lassign [size_of $name] width height
    if {$side eq "west"} {
      set x $::core_left
    } else {
      set x [snap [expr {$::core_right - $width}] $::core_left $::site_width down]
    }
    set y [snap [expr {$y - $height}] $::core_bottom $::row_height down]
    put $name $x $y $orientation
    set y [expr {$y - $gap}]
  }
}

# encoder on the west edge: line buffer banks, then the rate buffer next to the memory write side
set encoder [concat [macros_under u_enc/u_linebuf/*] [macros_under u_enc/u_ratebuf/*]]
stack_column $encoder west

# decoder on the east edge: line buffer banks, then the input buffer next to the memory read side
set decoder [concat [macros_under u_dec/u_linebuf/*] [macros_under u_dec/u_inbuf/*]]
stack_column $decoder east

# Overdrive tables in a row at the east end of the south part, pins down over
# the overdrive logic, in the order of the pixel output bits (B, G, R from west).
set x $core_right
foreach table {r g b} {
  set name [macros_under u_od/u_table_${table}/*]
  lassign [size_of $name] width height
  set x [snap [expr {$x - $width}] $core_left $site_width down]
  put $name $x [snap [expr {$core_bottom + $::env(TABLE_ROW_Y)}] $core_bottom $row_height up] R0
  set x [expr {$x - 2 * $halo}]
}

# pointer table in the middle, pins down toward the store manager and the memory ports
set name [macros_under u_sm/*u_ptr/*]
lassign [size_of $name] width height
set x [snap [expr {($core_left + $core_right - $width) / 2}] $core_left $site_width down]
put $name $x [snap [expr {$core_bottom + $::env(POINTER_Y)}] $core_bottom $row_height up] R0

# keep-out
set halo_dbu [dbu $halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Every macro must be placed once, inside the core, in R0 or MX, and clear
# of every other macro by two halos.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "$name is not placed" }
  if {[$inst getOrient] ni {R0 MX}} { fail "$name is in [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $placed {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 + 2 * $halo_dbu && $x0 < [$box xMax] + 2 * $halo_dbu &&
        [$box yMin] < $y1 + 2 * $halo_dbu && $y0 < [$box yMax] + 2 * $halo_dbu} {
      fail "$name and $other_name are closer than two halos"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $placed] != 14} { fail "[llength $placed] macros placed, 14 expected" }

write_db $::env(OUT)
