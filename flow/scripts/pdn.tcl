# Power grid: Metal1 rails, Metal5 over the macros' supply pins, TopMetal1 upright,
# TopMetal2 across, and the supply taps on the north and east edges

source flow/scripts/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
  -offset $::env(TM1_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -pitch $::env(TM2_PITCH) \
  -offset $::env(TM2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 over each macro's supply pins. The straps cover the periphery band at
# the pin edge and the start of the array above it, which reaches every VDD!,
# VDDARRAY! and VSS! pin; the rest of Metal5 over the macro stays free for
# signals that cross it. An MX macro has its pin edge on top.
set band_offset $::env(MACRO_STRAP_OFFSET)
set band_pitch $::env(MACRO_STRAP_PITCH)
set band_sets $::env(MACRO_STRAP_SETS)
set band_height [expr {$band_offset + ($band_sets - 1) * $band_pitch + $band_pitch / 2.0 + $::env(MACRO_STRAP_WIDTH)}]
foreach master $::env(MACROS) {
  set height [microns [[[ord::get_db] findMaster $master] getHeight]]
  foreach orientation {R0 MX} offset [list $band_offset [expr {$height - $band_height}]] {
    set instances {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation} { lappend instances [$inst getName] }
    }
    if {![llength $instances]} continue
    set grid ${master}_$orientation
    define_pdn_grid -name $grid -macro -cells $master -orient $orientation -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $band_pitch \
      -offset $offset -number_of_straps $band_sets
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen -dont_add_pins

# Supply taps. The chip's core ring enters at three taps per rail on the north
# edge and three on the east edge, all on TopMetal2. An east tap is the end of
# a TopMetal2 strap; a north tap is a TopMetal2 pad over a TopMetal1 strap,
# above the last TopMetal2 strap, joined to it by a via array.
set die [$block getDieArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tap_length [dbu $::env(TAP_LENGTH)]
set tap_width [dbu $::env(TAP_WIDTH)]

proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend found $box }
    }
  }
  return $found
}

proc nearest {boxes axis at} {
  set best ""
  foreach box $boxes {
    set middle [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($middle - $at)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

proc add_tap {bterm x0 y0 x1 y1} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::tm2 $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set width [$die xMax]
set height [$die yMax]
foreach name {VDD VSS} kind {POWER GROUND} shift {-1 1} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $kind
  $net setSpecial

  # VDD and VSS taps alternate along each edge, a twelfth of the edge apart.
  foreach share {1 3 5} {
    set at [expr {$width * ($share / 6.0 + $shift / 24.0)}]
    set strap [nearest [straps $net $tm1] x $at]
    set middle [expr {([$strap xMin] + [$strap xMax]) / 2}]
    set x0 [expr {$middle - $tap_width / 2}]
    set x1 [expr {$middle + $tap_width / 2}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $tm2 $x0 [expr {$height - $tap_length}] $x1 $height STRIPE
    add_tap $bterm $x0 [expr {$height - $tap_length}] $x1 $height

    set at [expr {$height * ($share / 6.0 + $shift / 24.0)}]
    set strap [nearest [straps $net $tm2] y $at]
    add_tap $bterm [expr {$width - $tap_length}] [$strap yMin] $width [$strap yMax]
  }
}

# The grids above are built, so they are forgotten before the via arrays of
# the north taps are made on the existing wires.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# Every cell and macro supply pin is on its net, and each net is one piece
# from its taps down to the rails and the macro pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT)
