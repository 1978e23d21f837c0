# Scan for the registers that ECOs add: each plain flip-flop outside the TAP
# is made anew as the scan cell and stitched into the chain of its nearest
# neighbour. Sourced by the functional ECO after the planned edits.

set scan_report [open $reports/scan.rpt w]

# The clock root of a register, as the stitch stage finds it
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inverted] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { fail "eco scan: the clock of [$inst getName] has no driver" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *u_clkrst/*_mux/u_mux [$cell getName]]} { return [list [$cell getName] $inverted] }
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      fail "eco scan: the clock of [$inst getName] passes $master [$cell getName]"
    }
  }
}

# Shift-path cells: buffers and hold delays pass the bit, inverters flip it
proc scan_passes {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# The chain elements that a net reaches through buffers, delays and
# inverters: each as the element and the pin's own net, or the port
proc scan_next {net} {
  set found {}
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $net] }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match $::env(SCAN_FLOP_TO)* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $net]
    } elseif {[string match $::env(LOCKUP_CELL) $master] && $pin eq "D"} {
      lappend found [list lockup $inst $net]
    } elseif {[scan_passes $inst] && $pin eq "A"} {
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} { lappend found {*}[scan_next [$output getNet]] }
      }
    }
  }
  return $found
}

# Every chain from scan_in to scan_out, as its flip-flops in order
proc scan_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} { fail "eco scan: chain $chain forks or stops after [llength $flops] flip-flops" }
      lassign [lindex $next 0] kind element
      if {$kind eq "port"} break
      if {$kind eq "flop"} { lappend flops $element }
      set net [[$element findITerm Q] getNet]
      if {[llength $flops] > 100000} { fail "eco scan: chain $chain loops" }
    }
    lappend chains $flops
  }
  return $chains
}

proc scan_lengths {chains} {
  set lengths {}
  foreach flops $chains { lappend lengths [llength $flops] }
  return $lengths
}

set chains_before [scan_chains]
puts $scan_report "chains before: [scan_lengths $chains_before]"
set chain_of {}
set index 0
foreach flops $chains_before {
  foreach flop $flops { dict set chain_of [$flop getName] $index }
  incr index
}

# The scan enable of a new cell is the nearest net that drives the scan
# enable of chained flip-flops and has room under the fanout limit.
set enable_pins {}
foreach flops $chains_before {
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend enable_pins [list [[$flop findITerm SCE] getNet] $x $y]
  }
}
proc scan_enable_net {x y} {
  set best ""
  set best_distance ""
  foreach pin $::enable_pins {
    lassign $pin net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    if {[llength [load_iterms $net]] >= $::eco_clock_fanout} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} { fail "eco scan: no scan enable net with room" }
  return $best
}

# plain flip-flops outside the TAP, made anew as scan cells under their names
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|dl[hl])} $master] || [string match $::env(SCAN_FLOP_TO)* $master]} continue
  if {[string match u_tap/* [$inst getName]] || [string match $::env(LOCKUP_CELL) $master]} continue
  if {![string match $::env(SCAN_FLOP_FROM)* $master]} { fail "eco scan: no scan cell for $master [$inst getName]" }
  lappend swapped $inst
}
set added_flops {}
foreach inst $swapped {
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set to [string map [list $::env(SCAN_FLOP_FROM) $::env(SCAN_FLOP_TO)] $from]
  set master [$db findMaster $to]
  if {$master eq "NULL"} { fail "eco scan: no scan flip-flop $to for $from" }
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set enable [scan_enable_net $x $y]
  [$flop findITerm SCE] connect $enable
  touch $enable
  # the cell is wider, so it is placed again with the new cells
  dict unset places $name
  lappend ::eco_added $name
  lappend added_flops $flop
  puts $scan_report "swapped: $name $from -> $to"
}

# Each new scan cell goes into the chain after the nearest chained flip-flop
# of its clock root whose successor is a flip-flop of the same root, so no
# lockup latch is needed and no chain changes its ends.
set candidates {}
foreach flops $chains_before {
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend candidates [list $flop $x $y]
  }
}
set roots {}
proc scan_root_of {inst} {
  set name [$inst getName]
  if {![dict exists $::roots $name]} { dict set ::roots $name [scan_clock_root $inst] }
  dict get $::roots $name
}
set lockups 0
foreach flop $added_flops {
  set name [$flop getName]
  set root [scan_root_of $flop]
  lassign [$flop getLocation] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate other other_x other_y
    lappend ranked [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set placed 0
  foreach pair [lsort -integer -index 1 $ranked] {
    set previous [lindex $pair 0]
    if {[scan_root_of $previous] ne $root} continue
    set next [scan_next [[$previous findITerm Q] getNet]]
    if {[llength $next] != 1} continue
    lassign [lindex $next 0] kind successor successor_net
    if {$kind ne "flop" || [scan_root_of $successor] ne $root} continue

    # previous -> (delays) -> successor becomes previous -> (delays) -> new -> successor
    set successor_pin [$successor findITerm SCD]
    $successor_pin disconnect
    $successor_pin connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $successor_net
    touch $successor_net
    touch [[$flop findITerm Q] getNet]
    set chain [dict get $chain_of [$previous getName]]
    dict set chain_of $name $chain
    lappend candidates [list $flop $x $y]
    puts $scan_report "stitched: $name on chain $chain after [$previous getName], before [$successor getName],\
      [format %.1f [expr {[lindex $pair 1] / 1000.0}]] um from its predecessor"
    set placed 1
    break
  }
  if {!$placed} { fail "eco scan: no place on a chain for $name" }
}

# The chains as stitched now, balanced within the specification's 5%
set chains_after [scan_chains]
set lengths [scan_lengths $chains_after]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $scan_report "chains after: $lengths"
puts $scan_report "registers swapped and stitched: [llength $added_flops], lockup latches added: $lockups"
close $scan_report
puts "eco scan: [llength $added_flops] registers made scan cells and stitched, chains of $lengths"
if {$longest > 1.05 * $shortest} { fail "eco scan: chains differ by more than 5%" }
