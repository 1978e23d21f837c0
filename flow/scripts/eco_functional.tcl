# Functional ECO on the released routed layout: the planned edits, dead gates
# swept, new cells placed around the locked unchanged ones, incremental routing,
# antenna repair and fill. The block has no spare cells, so new cells take the
# fill's place and every layer may change.

source flow/scripts/load_modes.tcl
set reports [file rootname $::env(OUT)]
file mkdir $reports
set db [ord::get_db]

lassign [report_scenes "released layout"] setup hold
puts "eco: released layout, worst setup $setup ns, worst hold $hold ns"

# unchanged cells and their places
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# edit helpers, used by the planned edits
set ::eco_touched {}
# the kit's Liberty fanout limit, which binds the clock tree too
set ::eco_clock_fanout 8
set ::eco_added {}
set ::eco_lost_loads {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

# Delay cells are left out, so that new logic never starts behind a hold fix.
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]
}

proc is_kept {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^sg13g2_(s?df|dl[hl]|slgcp|lgcp)} $master] || [string match RM_* $master]}
}

proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

proc load_iterms {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

# The net of a buffer tree that reaches nearest to a point: the new load then
# hangs on a leaf of a clock, reset or repaired net, not on its root.
proc nearest_in_tree {root x y {clock 0}} {
  if {$clock} { return [clock_leaf $root $x $y] }
  set best $root
  set best_distance ""
  foreach {net inst} [tree_loads $root] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(ANTENNA_DIODE)} continue
    lassign [$inst getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each net of a buffer tree with each of its loads that is no buffer.
proc tree_loads {root} {
  set result {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
        continue
      }
      lappend result $net $inst
    }
  }
  return $result
}

# A clock pin takes a leaf that already clocks registers and has room under
# the fanout limit, so that its latency is the registers' own. Where every
# leaf near the point is full, a new leaf buffer, of the nearest leaf's cell,
# goes beside the point on that leaf's parent net, if the parent has room: a
# far leaf would bring a long clock wire and its slew.
set ::eco_clock_reach 40000
set ::eco_clock_cells {}
proc clock_leaf {root x y} {
  set nearest ""
  set nearest_distance ""
  set free ""
  set free_distance ""
  foreach {net inst} [tree_loads $root] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[llength [load_iterms $net]] < $::eco_clock_fanout && ($free_distance eq "" || $distance < $free_distance)} {
      set free $net
      set free_distance $distance
    }
  }
  if {$nearest eq ""} { fail "eco: no clock leaf below [$root getName]" }
  if {$free ne "" && $free_distance <= $nearest_distance + $::eco_clock_reach} { return $free }
  set leaf_buffer ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![is_buffer $leaf_buffer]} {
    if {$free eq ""} { fail "eco: no clock leaf with room below [$root getName]" }
    return $free
  }
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  if {$parent eq "NULL" || $parent eq "" || [llength [load_iterms $parent]] >= $::eco_clock_fanout} {
    if {$free eq ""} { fail "eco: no clock leaf with room below [$root getName]" }
    return $free
  }
  # an earlier ECO's leaf buffers keep their names
  set index [llength $::eco_clock_cells]
  while {[$::block findInst "clkbuf_eco_leaf_$index"] ne "NULL" || [$::block findNet "clknet_eco_leaf_$index"] ne "NULL"} {
    incr index
  }
  set name "clkbuf_eco_leaf_$index"
  set net [odb::dbNet_create $::block "clknet_eco_leaf_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $::block [$leaf_buffer getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  touch $parent
  touch $net
  lappend ::eco_added $name
  lappend ::eco_clock_cells $name
  puts "eco: clock leaf $name on [$parent getName] at $x $y"
  return $net
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "eco: net $name exists" }
  $net setSigType SIGNAL
  return $net
}

proc eco_pin_net {inst_name pin x y {clock 0}} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { fail "eco: no instance $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "eco: $inst_name/$pin has no net" }
  nearest_in_tree $net $x $y $clock
}

proc eco_port_net {port x y {clock 0}} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "eco: no port $port" }
  nearest_in_tree [$bterm getNet] $x $y $clock
}

proc eco_cell {name master_name x y connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { fail "eco: no cell $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { fail "eco: instance $name exists" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::eco_added $name
}

proc eco_rewire {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { fail "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::eco_lost_loads [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# planned edits
source $::env(EDITS)
puts "eco: [llength $::eco_added] cells added by the plan"

# Gates of the old cones that now drive nothing are removed, down their fan-in,
# with the antenna diodes of their nets.
set removed {}
set queue {}
foreach name $::eco_lost_loads {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend queue [$iterm getInst] }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$inst getName} name] || [dict exists $removed $name]} continue
  if {[is_kept $inst]} continue
  set dead 1
  set diodes {}
  foreach output [output_iterms $inst] {
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set dead 0 }
    foreach load [load_iterms $net] {
      if {[[[$load getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        lappend diodes [$load getInst]
      } else {
        set dead 0
      }
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    touch $net
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  foreach diode $diodes {
    dict set removed [$diode getName] [[$diode getMaster] getName]
    odb::dbInst_destroy $diode
  }
  dict set removed $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend queue [$iterm getInst] }
    }
  }
}
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}
puts "eco: [dict size $removed] cells removed"
global_connect

# New cells are legalised around the unchanged ones, which stay locked
# through the repair below too, since repair may move a cell that it keeps.
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

# A large ECO places its new cells by their connections first: put beside
# the registers that they serve, the shared gates of a wide cone drove long
# wires across the unit and crowded its routing.
if {[info exists ::env(ECO_PLACE_DENSITY)] && $::env(ECO_PLACE_DENSITY) ne ""} {
  global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
}
detailed_placement

# The new cones are sized and buffered for timing. Unchanged cells are
# dont_touch meanwhile, so repair resizes none of them and adds buffers only.
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} { lappend unchanged [$inst getName] }
}
set_dont_touch [get_cells $unchanged]
estimate_parasitics -placement
report_scenes "after the edits, placement estimates"
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_cells $unchanged]
report_scenes "after repair of the new logic, placement estimates"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} { $inst setPlacementStatus [lindex [dict get $places $name] 2] }
}
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    continue
  }
  lassign [dict get $places $name] master location
  if {[$inst getLocation] ne $location} { fail "eco: unchanged cell $name moved" }
}

# New cells' nets and the nets that lost or gained a pin are routed again.
puts "eco: [dict size $::eco_touched] nets to route again"
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# antenna repair, each round followed by the router
unset_dont_use [get_lib_cells $::env(ANTENNA_DIODE)]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} break
  # the repair places its diodes itself; a placement here would move routed cells
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
if {[check_antennas] != 0} { fail "eco: antenna violations remain" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what changed
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  if {![dict exists $places $name]} {
    dict incr added $master
  } elseif {[lindex [dict get $places $name] 0] ne $master} {
    incr resized
  }
}
set channel [open $reports/added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} { puts $channel $name }
}
close $channel
set channel [open $reports/clock_cells.txt w]
foreach name $::eco_clock_cells { puts $channel $name }
close $channel
set summary [open $reports/changes.rpt w]
puts $summary "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] $added"
puts $summary "cells removed: [dict size $removed]"
dict for {name master} $removed { puts $summary "  $name $master" }
puts $summary "cells resized: $resized"
close $summary
puts "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, [dict size $removed] removed, $resized resized"

write_db $::env(OUT)
