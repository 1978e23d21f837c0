# Utilization of a placed or routed layout: standard cells plus macros over the core

proc stop {message} {
  puts "utilization: FAIL, $message"
  exit 1
}

foreach name {DEF TECH_LEF STDCELL_LEF MACRO_LEFS UTILIZATION_TARGET UTILIZATION_BAND} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach path [concat $::env(DEF) $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS)] {
  if {![file isfile $path]} { stop "$path is missing" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} { stop "the layout has no core area (no rows)" }

# Fill and decap cells (class CORE SPACER) are left out.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isPad] || [$master isCover]} {
    continue
  } else {
    stop "[$inst getName] is a $type, which the count does not cover"
  }
}
if {$cells == 0} { stop "the layout has no standard cells" }

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $::env(UTILIZATION_TARGET)}]
set band $::env(UTILIZATION_BAND)
puts [format "core %.0f um2, %d cells %.0f um2, %d macros %.0f um2" $core_area $cells $cell_area $macros $macro_area]
if {abs($utilization - $target) > $band} {
  puts [format "utilization: FAIL, %.2f%% is outside %.0f%% +/- %s points" $utilization $target $band]
  exit 1
}
puts [format "utilization: PASS, %.2f%% within %.0f%% +/- %s points" $utilization $target $band]
