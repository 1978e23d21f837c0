# Planned buffer tree on the scan enable, built after global placement and
# ahead of every repair, as the reset trees are. Sourced by the global
# placement stage.

set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_TREE_FANOUT)
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { fail "scan enable tree: no port scan_en" }
set root [$port getNet]
set tree_report [open [file rootname $::env(OUT)]_scan_enable_tree.rpt w]

proc enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Sinks behind the buffers and inverter pairs that synthesis, timing-driven
# placement or an earlier tree put on the net. Every sink must see scan_en
# itself, through an even number of inverters.
set sinks {}
set old_cells {}
set nets [list [list $root 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend old_cells $inst
      lappend nets [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old_cells $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      fail "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach pin $sinks {
  if {[$pin getNet] ne $root} {
    $pin disconnect
    $pin connect $root
  }
}
foreach cell $old_cells {
  set output [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
  odb::dbInst_destroy $cell
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# sinks split along the wider side of their spread, in shares of whole groups
proc enable_groups {points size} {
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
  concat [enable_groups [lrange $sorted 0 [expr {$left - 1}]] $size] \
    [enable_groups [lrange $sorted $left end] $size]
}

proc enable_buffer {span} {
  if {$span < 150} { return sg13g2_buf_2 }
  if {$span < 500} { return sg13g2_buf_4 }
  if {$span < 1200} { return sg13g2_buf_8 }
  return sg13g2_buf_16
}

set nodes {}
set kinds [dict create]
foreach pin $sinks {
  lassign [[$pin getInst] getLocation] x y
  lappend nodes [list $x $y $pin]
  dict incr kinds "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
}
set level 0
set buffers {}
while {[llength $nodes] > $fanout} {
  incr level
  set next {}
  set index 0
  foreach group [enable_groups $nodes $fanout] {
    set xs [lmap node $group { lindex $node 0 }]
    set ys [lmap node $group { lindex $node 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set name scan_enable_tree_${level}_$index
    set buffer [odb::dbInst_create $block [$db findMaster [enable_buffer $span]] $name]
    if {$buffer eq "NULL"} { fail "scan enable tree: $name exists" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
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
  }
  set nodes $next
}

# one strong buffer beside the port drives the top of the tree
if {[llength $nodes] > 1} {
  set box [$port getBBox]
  incr level
  set name scan_enable_tree_${level}_0
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  set net [odb::dbNet_create $block ${name}_n]
  [$buffer findITerm X] connect $net
  foreach node $nodes {
    set pin [lindex $node 2]
    $pin disconnect
    $pin connect $net
  }
  $net setDoNotTouch 1
  set nodes [list [list 0 0 [$buffer findITerm A]]]
}
foreach node $nodes { [lindex $node 2] connect $root }
foreach buffer $buffers { $buffer setDoNotTouch 1 }

puts $tree_report "earlier buffers and inverters removed: [llength $old_cells]"
puts $tree_report "sinks: [llength $sinks], levels: $level, buffers: [llength $buffers]"
dict for {kind count} $kinds { puts $tree_report [format "  %-32s %6d" $kind $count] }
close $tree_report
puts [exec cat [file rootname $::env(OUT)]_scan_enable_tree.rpt]
