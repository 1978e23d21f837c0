# Timing repair on the routed layout, with extracted parasitics, for what the
# estimates of the earlier stages did not show. Every mode is timed at both
# corners, so that the shift and capture paths get the same hold margin as the
# functional ones.

source flow/scripts/load_modes.tcl
set reports [file rootname $::env(OUT)]
file mkdir $reports

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all {VIOLATED} $text
}

lassign [report_scenes "routed"] setup hold
set limits [limit_violations]
puts "routed: worst setup $setup ns, worst hold $hold ns, $limits slew, load or fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_before.rpt
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_TRIGGER) && $limits == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(IN) $::env(OUT)
  exit 0
}
report_scene_paths $reports/before

# repair
remove_fillers
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental
set places {}
foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# New, resized and moved cells lose the wires of their nets, which are then routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
puts "after repair, on estimates for the new wires: [limit_violations] slew, load or fanout violations"
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $places [$inst getName]] || [string match sg13g2_fill_* $master]} continue
  dict incr added $master
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added: $added"
report_scenes "after repair, on estimates for the new wires"

write_db $::env(OUT)
