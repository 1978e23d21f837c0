# Scan chains stitched by location, grouped by clock root, with a lockup latch where a chain changes root

source flow/scripts/load.tcl

set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock root of a register: the clock mux or port that its clock pin
# reaches back through buffers, inverters and clock gates, and whether the
# clock arrives inverted.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inverted] }
    set iterm [driver_of $net]
    if {$iterm eq ""} { fail "the clock of [$flop getName] has no driver" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_clkrst/*_mux/u_mux [$inst getName]]} { return [list [$inst getName] $inverted] }
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      fail "the clock of [$flop getName] passes $master [$inst getName]"
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by clock root
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} continue
  # spare flip-flops stay off the chains, with their inputs tied
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} continue
  set root [clock_root $inst]
  if {$root ni $roots} { lappend roots $root }
  lassign [center $inst] x y
  lappend flops [list $inst $root $x $y]
}
set total [llength $flops]
puts "scan stitch: $total flip-flops, clock roots: $roots"

# Each chain takes one horizontal band of the die with an equal share of the
# flip-flops. It runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends on the west side near the
# scan pins.
set flops [lsort -integer -index 3 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 2 [lrange $band $half end]]

  # Registers of one root stay together, in the order of the path, so a chain
  # changes root at most once for every root after the first.
  set path [concat $east $west]
  set grouped {}
  foreach root $roots {
    foreach flop $path {
      if {[lindex $flop 1] eq $root} { lappend grouped $flop }
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  set synchronizer {_sync/stage(0|\[0\])}
  set end [expr {[llength $grouped] - 1}]
  while {$end > 0 && [regexp $synchronizer [[lindex $grouped $end 0] getName]]} { incr end -1 }
  if {$end != [llength $grouped] - 1} {
    set grouped [concat [lrange $grouped 0 [expr {$end - 1}]] [lrange $grouped [expr {$end + 1}] end] \
      [list [lindex $grouped $end]]]
  }
  lappend order $grouped
}

# stitching
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root ""
  set previous_clock ""
  foreach flop [lindex $order $chain] {
    lassign $flop inst root x y

    # A lockup latch, open while the launching clock is low, holds the shifted
    # bit across the edge of the next root, whose tree may be early or late.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${lockups}_tie"]
      set high [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_high"]
      set out [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $out
      # Where the flow asks for it, the latch sits by the flip-flop whose clock
      # it takes, so that it stays inside that clock's subtree.
      set place [list $x $y]
      if {[info exists ::env(LOCKUP_AT_LAUNCH)] && $::env(LOCKUP_AT_LAUNCH) eq "1"} { set place $previous_place }
      foreach cell [list $latch $tie] {
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
      }
      set previous $out
      incr lockups
    }

    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_place [list $x $y]
  }

  # scan_out is tied low in the RTL: its tie cell goes and a buffer from the
  # last flip-flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [driver_of $port_net]
  if {$tie ne ""} { $tie disconnect }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength [lindex $order $chain]]
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chains of $lengths flip-flops, $lockups lockup latches"
if {$longest > 1.05 * $shortest} { fail "chains differ by more than 5%" }

write_db $::env(OUT)
write_def [string map {.odb .def} $::env(OUT)]
write_verilog [string map {.odb .v} $::env(OUT)]
