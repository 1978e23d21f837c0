# Spare cell groups, placed and fixed on the rows ahead of global placement

source flow/scripts/load.tcl
set db [ord::get_db]
set reports [file rootname $::env(OUT)]
file mkdir $reports

set spare_cells {
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
  buf_0 sg13g2_buf_1 {A}
  buf_1 sg13g2_buf_1 {A}
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  ao21_0 sg13g2_a21o_1 {A1 A2 B1}
  xor2_0 sg13g2_xor2_1 {A B}
  mux2_0 sg13g2_mux2_1 {A0 A1 S}
  flop_0 sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}
}
set tie_master [$db findMaster sg13g2_tielo]

# a group is one line of cells, ties after the spares
set inputs 0
set group_width [expr {4 * [$tie_master getWidth]}]
foreach {type master_name pins} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "spares: no cell $master_name" }
  incr group_width [$master getWidth]
  incr inputs [llength $pins]
}
if {$inputs > 32} { fail "spares: $inputs inputs need more than four tie cells" }

# Sites: a grid over the core, then the places of the units that changed most
# in the ECOs, as the specification's floorplan gives them
set core [$block getCoreArea]
set sites {}
for {set row 0} {$row < $::env(SPARE_GRID_ROWS)} {incr row} {
  for {set column 0} {$column < $::env(SPARE_GRID_COLUMNS)} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $::env(SPARE_GRID_COLUMNS)}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $::env(SPARE_GRID_ROWS)}]
    lappend sites [list grid [expr {round($x)}] [expr {round($y)}]]
  }
}
foreach {unit x y} $::env(SPARE_UNIT_SITES) {
  lappend sites [list $unit [dbu $x] [dbu $y]]
}

# The nearest stretch of row with room for a whole group, clear of the other
# groups. The rows are already cut round the macros and their halos.
set taken {}
proc free_place {x y} {
  set best ""
  set best_distance ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $::group_width} continue
    set site [[$row getSite] getWidth]
    set left [expr {max([$box xMin], min($x - $::group_width / 2, [$box xMax] - $::group_width))}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set right [expr {$left + $::group_width}]
    set clear 1
    foreach other $::taken {
      lassign $other other_left other_bottom other_right
      if {$other_bottom == [$box yMin] && $left < $other_right && $other_left < $right} { set clear 0 }
    }
    if {!$clear} continue
    set distance [expr {abs($left + $::group_width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $left [$box yMin] $right [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "spares: no row has room near [microns $x] [microns $y]" }
  return $best
}

# The groups, named spare_NN_TYPE; the inputs of a group share tie cells of
# at most eight loads each, and every spare is fixed and untouchable
set spare_report [open $reports/spares.rpt w]
puts $spare_report [format "%-8s %-14s %10s %10s" group area x_um y_um]
set spare_count 0
set tie_count 0
set group 0
foreach site $sites {
  lassign $site area x y
  lassign [free_place $x $y] left bottom right orient
  lappend taken [list $left $bottom $right]
  set prefix [format spare_%02d $group]
  set cells {}
  set pins {}
  foreach {type master_name inputs} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$type]
    if {$inst eq "NULL"} { fail "spares: ${prefix}_$type exists" }
    lappend cells $inst
    foreach pin $inputs { lappend pins [$inst findITerm $pin] }
    incr spare_count
  }
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
    lappend cells $tie
    set net [odb::dbNet_create $block ${prefix}_tie_${index}_lo]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $pins $first [expr {$first + 7}]] { $pin connect $net }
    $net setDoNotTouch 1
    incr tie_count
  }
  set position $left
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $position $bottom
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr position [[$inst getMaster] getWidth]
  }
  puts $spare_report [format "%-8s %-14s %10.1f %10.1f" $prefix $area [microns $left] [microns $bottom]]
  incr group
}
global_connect
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "spares: [$inst getName] [[$iterm getMTerm] getName] is on no supply"
    }
  }
}
puts $spare_report "groups: $group, spare cells: $spare_count, tie cells: $tie_count"
close $spare_report
puts [exec cat $reports/spares.rpt]

write_db $::env(OUT)
