# Spare cell groups for later metal-only fixes: a regular grid over the
# standard-cell area, and more groups where the ECOs have landed. Inputs are
# tied low and outputs left open. Sourced by the functional ECO after the
# planned edits.

set spare_report [open $reports/spares.rpt w]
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
set grid_columns 6
set grid_rows 4
set unit_groups {u_enc/u_pack/ 3 u_sm/ 3 u_mbist/ 2}

# standard cells as they stand, for the group sites
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  lappend logic [list [$inst getName] $x $y]
}

proc nearest_cell {cells x y} {
  set best ""
  set best_distance ""
  foreach cell $cells {
    lassign $cell name cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Grid points over the core, each moved to the nearest standard cell, so
# that no group lands on a macro
set core [$block getCoreArea]
set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    lassign [nearest_cell $logic $x $y] name site_x site_y
    lappend sites [list grid $site_x $site_y]
  }
}

# Extra groups over the units that the ECOs changed, at their cells' spread
foreach {prefix count} $unit_groups {
  set cells {}
  foreach cell $logic {
    if {[string match $prefix* [lindex $cell 0]]} { lappend cells $cell }
  }
  if {![llength $cells]} { fail "eco spares: no cells under $prefix" }
  set cells [lsort -integer -index 1 $cells]
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $cells [expr {$part * [llength $cells] / $count}] [expr {($part + 1) * [llength $cells] / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach cell $slice {
      set sum_x [expr {$sum_x + [lindex $cell 1]}]
      set sum_y [expr {$sum_y + [lindex $cell 2]}]
    }
    lassign [nearest_cell $slice [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]] name site_x site_y
    lappend sites [list [string trimright $prefix /] $site_x $site_y]
  }
}

# The groups, named spare_NN_TYPE_K; the inputs of a group share tie cells of
# at most eight loads each
set tie_master [$db findMaster sg13g2_tielo]
set spare_count 0
set tie_count 0
set group 0
puts $spare_report [format "%-8s %-12s %10s %10s" group area x_um y_um]
foreach site $sites {
  lassign $site area x y
  set prefix [format spare_%02d $group]
  set pins {}
  set untouchable {}
  foreach {type master_name inputs} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "eco spares: no cell $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_$type]
    if {$inst eq "NULL"} { fail "eco spares: ${prefix}_$type exists" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # spare flip-flops stay free of dont_touch, which would stop a later tree build
    if {![string match flop_* $type]} { lappend untouchable $inst }
    foreach pin $inputs { lappend pins [$inst findITerm $pin] }
    lappend ::eco_added ${prefix}_$type
    incr spare_count
  }
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend untouchable $tie
    set net [eco_net ${prefix}_tie_${tie_index}_lo]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $pins $first [expr {$first + 7}]] { $pin connect $net }
    touch $net
    lappend ::eco_added ${prefix}_tie_$tie_index
    incr tie_index
    incr tie_count
  }
  foreach inst $untouchable { $inst setDoNotTouch 1 }
  puts $spare_report [format "%-8s %-12s %10.1f %10.1f" $prefix $area [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr group
}
puts $spare_report "groups: $group, spare cells: $spare_count, tie cells: $tie_count"
close $spare_report
puts "eco spares: $group groups, $spare_count spare cells and $tie_count tie cells"
