# Design-rule and timing repair of the ECO's new logic on its routed layout,
# with the extracted parasitics. The released cells stay locked and
# dont_touch, so only the ECO's own cells are sized and moved and only
# buffers are added. Where nothing changes, the edit stage's database passes
# through.

source flow/scripts/load_modes.tcl
set reports [file rootname $::env(OUT)]
file mkdir $reports

lassign [report_scenes "ECO layout, extracted"] setup hold
puts "eco repair: worst setup $setup ns, worst hold $hold ns"
report_scene_paths $reports/before

# the ECO's cells, from the edit stage
set added {}
set channel [open $::env(ADDED)]
foreach name [split [string trim [read $channel]] "\n"] { dict set added $name 1 }
close $channel

remove_fillers
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

set places {}
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $added $name]} {
    lappend released $name
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells $released]
# Design rules on the extracted wires: the incremental router may reroute
# released nets beside the new ones too. Sign-off's maximum RC is the rules'
# capacitance times 1.12, so the capacitance margin is above that.
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if {$setup < 0} { repair_timing -setup }
if {$hold < $::env(ECO_HOLD_TRIGGER)} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) }
unset_dont_touch [get_cells $released]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "eco repair: nothing to repair"
  file copy -force $::env(IN) $::env(OUT)
  exit 0
}
puts "eco repair: $changed cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} { $inst setPlacementStatus [lindex [dict get $places $name] 2] }
}
check_placement

# New, resized and moved cells lose the wires of their nets, which are then routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] master location
    if {![dict exists $added $name] && [$inst getLocation] ne $location} { fail "eco repair: released cell $name moved" }
    if {[list $master $location] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco repair: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
unset_dont_use [get_lib_cells $::env(ANTENNA_DIODE)]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco repair: antenna round $round, $violations violations"
  if {$violations == 0} break
  # the repair places its diodes itself; a placement here would move routed cells
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
if {[check_antennas] != 0} { fail "eco repair: antenna violations remain" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set count 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr count }
}
puts "eco repair: $count cells added"
write_db $::env(OUT)
