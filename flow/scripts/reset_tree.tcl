# Planned buffer trees on the asynchronous resets, built after global
# placement and ahead of every repair. Sourced by the global placement stage.

set db [ord::get_db]
set fanout $::env(RESET_TREE_FANOUT)
set tree_report [open [file rootname $::env(OUT)]_reset_tree.rpt w]

proc is_buffer {master} { string match sg13g2_buf_* [$master getName] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# loads of a net other than the given pin
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# A buffer whose every load is a reset pin or another such buffer is part of
# an earlier tree, which is taken down and built again.
set ::tree_nets [dict create]
proc old_tree_buffer {net} {
  set name [$net getName]
  if {[dict exists $::tree_nets $name]} { return [dict get $::tree_nets $name] }
  set found 1
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
    set found 0
  } else {
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "RESET_B"} continue
      if {[is_buffer [$inst getMaster]] && [old_tree_buffer [[$inst findITerm X] getNet]]} continue
      set found 0
      break
    }
  }
  dict set ::tree_nets $name $found
  return $found
}

# Registers without a reset have the pin tied high, perhaps through buffers
# and inverters that repair put in. Those nets keep what they have.
proc constant_net {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# The head of a constant net: the tie cell's net, whether the chain inverts,
# and the buffers and inverters on the way
proc constant_head {net} {
  set inverted 0
  set chain {}
  for {set step 0} {$step < 100} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return [list $net $inverted $chain] }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "" }
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Reset pins tied through buffers and inverters, which timing-driven
# placement can put on a tie net, go straight to the tie, and the cells left
# with no load go. Repair then splits the tie nets by load.
set constant_pins 0
set constant_cells [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set head [constant_head [$pin getNet]]
  if {$head eq ""} continue
  lassign $head tie inverted chain
  if {$inverted || ![llength $chain]} continue
  $pin disconnect
  $pin connect $tie
  foreach cell $chain { dict set constant_cells [$cell getName] $cell }
  incr constant_pins
}
set removed 1
set constant_removed 0
while {$removed} {
  set removed 0
  dict for {name cell} $constant_cells {
    set output [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
    if {$output ne "NULL" && ([llength [net_loads $output]] || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    dict unset constant_cells $name
    incr constant_removed
    set removed 1
  }
}

# register reset pins by the net at the root of their tree
set roots [dict create]
set old_buffers [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  if {[constant_net $net]} continue
  while {[old_tree_buffer $net]} {
    set buffer [[net_driver $net] getInst]
    dict set old_buffers [$buffer getName] $buffer
    set net [[$buffer findITerm A] getNet]
  }
  dict lappend roots [$net getName] $pin
}

# Sinks are split in two along the wider side of their spread, in shares of
# whole groups, until each group holds at most the fanout limit.
proc split_groups {points size} {
  set count [llength $points]
  if {$count <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set left_groups [expr {($groups + 1) / 2}]
  set left [expr {round(double($count) * $left_groups / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] \
    [split_groups [lrange $sorted $left end] $size]
}

# drive by the span of the loads, in um
proc tree_buffer {span} {
  if {$span < 150} { return sg13g2_buf_2 }
  if {$span < 500} { return sg13g2_buf_4 }
  if {$span < 1200} { return sg13g2_buf_8 }
  return sg13g2_buf_16
}

# old trees down, their sinks back on the root nets
dict for {name buffer} $old_buffers {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
}
dict for {root_name pins} $roots {
  set root [$block findNet $root_name]
  foreach pin $pins {
    if {[$pin getNet] ne $root} {
      set old [$pin getNet]
      $pin disconnect
      $pin connect $root
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
}
puts $tree_report "reset pins tied through buffers or inverters, now on their tie: $constant_pins, cells removed: $constant_removed"
puts $tree_report "earlier tree buffers removed: [dict size $old_buffers]"
puts $tree_report [format "%-24s %-28s %7s %7s %7s" root driver sinks levels buffers]

proc root_driver {net} {
  if {[llength [$net getBTerms]]} { return port }
  set driver [net_driver $net]
  if {$driver eq ""} { return none }
  return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# where the root drives: its port's pin or its driving cell
proc root_place {net} {
  if {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  [[net_driver $net] getInst] getLocation
}

set tree 0
set tree_buffers {}
dict for {root_name pins} $roots {
  set root [$block findNet $root_name]
  if {[llength $pins] <= $fanout} {
    puts $tree_report [format "%-24s %-28s %7d %7d %7d" $root_name [root_driver $root] [llength $pins] 0 0]
    continue
  }
  set nodes {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend nodes [list $x $y $pin]
  }
  set level 0
  set buffers 0
  while {[llength $nodes] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_groups $nodes $fanout] {
      set xs [lmap node $group { lindex $node 0 }]
      set ys [lmap node $group { lindex $node 1 }]
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set name reset_tree_${tree}_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster [tree_buffer $span]] $name]
      if {$buffer eq "NULL"} { fail "reset tree: $name exists" }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_buffers $buffer
      set net [odb::dbNet_create $block ${name}_n]
      [$buffer findITerm X] connect $net
      foreach node $group {
        set pin [lindex $node 2]
        $pin disconnect
        $pin connect $net
      }
      $net setDoNotTouch 1
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set nodes $next
  }
  # One strong buffer at the root drives the top of the tree, so that the
  # root's own net stays short and needs no repair.
  if {[llength $nodes] > 1} {
    lassign [root_place $root] x y
    incr level
    set name reset_tree_${tree}_${level}_0
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
    if {$buffer eq "NULL"} { fail "reset tree: $name exists" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    set net [odb::dbNet_create $block ${name}_n]
    [$buffer findITerm X] connect $net
    foreach node $nodes {
      set pin [lindex $node 2]
      $pin disconnect
      $pin connect $net
    }
    $net setDoNotTouch 1
    set nodes [list [list $x $y [$buffer findITerm A]]]
    incr buffers
  }
  foreach node $nodes { [lindex $node 2] connect $root }
  puts $tree_report [format "%-24s %-28s %7d %7d %7d" $root_name [root_driver $root] [llength $pins] $level $buffers]
  incr tree
}
# repair leaves the trees as planned
foreach buffer $tree_buffers { $buffer setDoNotTouch 1 }
close $tree_report
puts [exec cat [file rootname $::env(OUT)]_reset_tree.rpt]
