# Metal-only ECO on a routed database. The edits take spare cells by query
# and move pins between nets; the nets that gain or lose a pin are routed
# again on the signal layers. No cell is added, moved, resized or removed,
# and the supply grid and fill stay as they are.

source flow/scripts/load_corners.tcl
set reports [file rootname $::env(OUT)]
file mkdir $reports
set db [ord::get_db]

# every cell and its place before the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

set ::eco_touched {}
set ::eco_moves {}
set ::eco_used {}
set ::eco_fanout_limit 8

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "eco: no instance $name" }
  return $inst
}

proc iterm {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "eco: no pin $inst_name/$pin" }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} { fail "eco: $inst_name/$pin has no net" }
  return $net
}

proc master_of {inst_name} {
  [[inst $inst_name] getMaster] getName
}

# A pin of the released layout must still be where the edits expect it.
proc expect {inst_name pattern {pin ""} {net_name ""}} {
  if {![string match $pattern [master_of $inst_name]]} {
    fail "eco: $inst_name is [master_of $inst_name], not $pattern"
  }
  if {$pin ne "" && [[pin_net $inst_name $pin] getName] ne $net_name} {
    fail "eco: $inst_name/$pin is on [[pin_net $inst_name $pin] getName], not $net_name"
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_iterms {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "eco: net $name exists" }
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Spare cells, their tie nets and the trees are dont_touch for the tools of
# the flow. An edit lifts that for its own change and sets it back.
proc with_touch {objects script} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $script
  foreach object $kept { $object setDoNotTouch 1 }
}

# Moves one input pin to another net and records it.
proc move_pin {inst_name pin net} {
  set iterm [iterm $inst_name $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  touch $old
  with_touch [list [inst $inst_name] $old $net] {
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
  lappend ::eco_moves [list $inst_name $pin $old_name [$net getName]]
  puts "eco: $inst_name/$pin $old_name -> [$net getName]"
}

# An output pin drives a new net.
proc drive {inst_name pin net} {
  set iterm [iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { fail "eco: $inst_name/$pin already drives [[$iterm getNet] getName]" }
  with_touch [list [inst $inst_name] $net] {
    $iterm connect $net
  }
  touch $net
  lappend ::eco_moves [list $inst_name $pin - [$net getName]]
  puts "eco: $inst_name/$pin drives [$net getName]"
}

# Spare groups as the floorplan left them: a cell is free while every input
# is on a tie net and no output is connected.
proc spare_free {inst} {
  if {[dict exists $::eco_used [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
      continue
    }
    if {$net eq "NULL"} { return 0 }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} continue
    dict lappend groups $group $inst
  }
  return $groups
}

# The group with every kind that a function needs still free, nearest in sum
# to the cells that the function connects.
proc nearest_group {needs cells} {
  set best ""
  set best_distance ""
  dict for {group members} [spare_groups] {
    set free {}
    foreach inst $members {
      regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
      if {[spare_free $inst]} { dict incr free $kind }
    }
    set enough 1
    foreach kind [lsort -unique $needs] {
      set count [llength [lsearch -all $needs $kind]]
      if {![dict exists $free $kind] || [dict get $free $kind] < $count} { set enough 0 }
    }
    if {!$enough} continue
    set sum 0
    foreach cell $cells { incr sum [distance [lindex $members 0] [inst $cell]] }
    if {$best_distance eq "" || $sum < $best_distance} {
      set best $group
      set best_distance $sum
    }
  }
  if {$best eq ""} { fail "eco: no spare group has $needs free" }
  puts "eco: spare group $best for [join $cells {, }], [format %.0f [expr {$best_distance / 1000.0}]] um in sum"
  return $best
}

proc take_spare {group kind} {
  foreach inst [dict get [spare_groups] $group] {
    if {[string match ${group}_${kind}_* [$inst getName]] && [spare_free $inst]} {
      dict set ::eco_used [$inst getName] [[$inst getMaster] getName]
      return [$inst getName]
    }
  }
  fail "eco: no free $kind in $group"
}

# The cells between an output port and the logic that drives it: port
# buffer, then repair buffers and inverters, nearest the port first.
proc port_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "eco: no port $port" }
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { fail "eco: $port has no driver at [$net getName]" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { break }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# the net that an input port's buffer drives
proc port_input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [[$inst findITerm X] getNet] }
  }
  fail "eco: no input buffer on $port"
}

# The nets of a buffer tree below a net, each with the inversion on the way
# and whether it feeds anything but the tree's own buffers (a leaf).
proc tree_nets {root} {
  set result {}
  set queue [list $root 0]
  while {[llength $queue]} {
    lassign $queue net inverted
    set queue [lrange $queue 2 end]
    set leaf 0
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|clkbuf|inv)_} $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend queue $output [expr {[string match *inv* $master] ? !$inverted : $inverted}] }
      } else {
        set leaf 1
      }
    }
    lappend result $net $inverted $leaf
  }
  return $result
}

# The net of a tree, in the polarity of its root, with room under the fanout
# limit and its driver nearest to a cell: a leaf for a clock, any level for
# a static signal such as scan enable.
proc net_with_room {root cell kind {leaves_only 1}} {
  set best ""
  set best_distance ""
  foreach {net inverted leaf} [tree_nets $root] {
    if {$inverted || ($leaves_only && !$leaf)} continue
    if {[llength [load_iterms $net]] >= $::eco_fanout_limit} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set d [distance [$driver getInst] [inst $cell]]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "eco: no $kind net with room below [$root getName]" }
  puts "eco: $kind net [$best getName] for $cell, [llength [load_iterms $best]] loads, driver [format %.0f [expr {$best_distance / 1000.0}]] um away"
  return $best
}

# The clock tree above a register: up through buffers to the gate or mux
# that roots its tree.
proc clock_tree_root {register} {
  set net [pin_net $register CLK]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock root of a register, as the scan stitch groups the chains: the
# clock mux or port reached back through buffers, inverters and gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *u_clkrst/*_mux/u_mux [$cell getName]]} { return [$cell getName] }
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# A used spare flip-flop joins the chain of its nearest scan flip-flop of
# the same clock root, between that flip-flop and the one it shifts into.
proc join_chain {flop reference} {
  set root [clock_root [inst $reference]]
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_} [$inst getName]] || [$inst getName] eq $flop} continue
    if {[clock_root $inst] ne $root} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set next ""
    foreach iterm [load_iterms $q] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
    }
    if {$next eq ""} continue
    set d [distance $inst [inst $flop]]
    if {$best_distance eq "" || $d < $best_distance} {
      set best [list $inst $next]
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "eco: no scan flip-flop of root $root for $flop" }
  lassign $best previous next
  set successor [[$next getInst] getName]
  move_pin $flop SCD [[$previous findITerm Q] getNet]
  move_pin $successor SCD [pin_net $flop Q]
  puts "eco: $flop on the chain after [$previous getName] and before $successor ([format %.0f [expr {$best_distance / 1000.0}]] um)"
}

# a tie-low net near a cell
proc nearest_tie_low {cell} {
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_tielo* [[$inst getMaster] getName]]} continue
    set d [distance $inst [inst $cell]]
    if {$best_distance eq "" || $d < $best_distance} {
      set best [[$inst findITerm L_LO] getNet]
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "eco: no tie-low cell" }
  return $best
}

# Global routing keeps its guides of the unchanged nets.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# the edits of this ECO
source $::env(EDITS)

# Every cell is where it was, of the same kind.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} { fail "eco: cell $name was added" }
  lassign [dict get $places $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
if {[llength [$block getInsts]] != [dict size $places]} { fail "eco: cells were removed" }
if {$moved || $resized} { fail "eco: $moved cells moved, $resized resized" }

# Nets that gained or lost a pin lose their wires and are routed again:
# global routes first, then the detailed router on the signal layers.
set rerouted {}
foreach name [lsort [dict keys $::eco_touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
check_placement
set antenna [check_antennas]
if {$antenna != 0} { fail "eco: $antenna antenna violations" }

# what changed
set channel [open $reports/changes.rpt w]
puts $channel "cells added: 0"
puts $channel "cells removed: 0"
puts $channel "cells moved: $moved"
puts $channel "cells resized: $resized"
puts $channel "spare cells used: [dict size $::eco_used]"
dict for {name master} $::eco_used { puts $channel "  $name $master" }
puts $channel "pins moved: [llength $::eco_moves]"
foreach move $::eco_moves { puts $channel "  [lindex $move 0]/[lindex $move 1] [lindex $move 2] -> [lindex $move 3]" }
puts $channel "nets routed again: [llength $rerouted]"
foreach name $rerouted { puts $channel "  $name" }
close $channel
puts "eco: [dict size $::eco_used] spare cells used, [llength $::eco_moves] pins moved, [llength $rerouted] nets routed again"

write_db $::env(OUT)
