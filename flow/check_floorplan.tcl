# Placed layout and flow settings against the floorplan and scan targets of the specification
# openroad -exit flow/check_floorplan.tcl, with DEF and the flow settings in the environment

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failed {}
set pending {}

# A failure whose key stands in the pending list is reported but does not fail the run.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(floorplan_\w+)\s} "$line " -> key]} { lappend pending $key }
  }
  close $handle
}

proc result {check ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $check $detail]
  } elseif {"floorplan_$check" in $::pending} {
    puts [format "OPEN  %-22s %s (floorplan_$check is pending)" $check $detail]
  } else {
    puts [format "FAIL  %-22s %s" $check $detail]
    lappend ::failed $check
  }
}

proc um {dbu} { expr {$dbu / double($::unit)} }

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} { lappend found $inst } }
  return $found
}

# utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $::env(UTILIZATION_TARGET)}] \
  [format "%.1f%% of the core (cells %.3f mm2, macros %.3f mm2), target %.0f%%" [expr {100 * $utilization}] \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * $::env(UTILIZATION_TARGET)}]]

# outline: about 1.5:1 and the die within a few microns of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
set margin [um [tcl::mathfunc::max [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]]
result outline [expr {abs($aspect - 1.5) < 0.05 && $margin <= 10}] \
  [format "core %.1f x %.1f um (%.2f:1), die margin %.2f um" [um [$core dx]] [um [$core dy]] $aspect $margin]

# keep-outs: each macro has its halo, and no cell stands in a halo
set halo [expr {round($::env(MACRO_HALO) * $unit)}]
set short_halos {}
set keep_outs {}
foreach macro [macros] {
  set box [$macro getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    lappend short_halos [$macro getName]
  }
  set bbox [$macro getBBox]
  lappend keep_outs [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
    [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}] [$macro getName]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result halos [expr {![llength $short_halos]}] "[llength [macros]] macros, [llength $short_halos] with a halo under $::env(MACRO_HALO) um [lrange $short_halos 0 2]"
result keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# macro orientation and places: R0 or MX only, encoder column west, decoder
# column east, tables south of the middle toward the east, pointer table between the columns
set wrong {}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro [macros] {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX}} { lappend wrong "$name $orient" }
  if {[string match u_enc/* $name] && [$box xMin] != [$core xMin]} { lappend wrong "$name is not on the west edge" }
  if {[string match u_dec/* $name] && [$core xMax] - [$box xMax] > $unit} { lappend wrong "$name is not on the east edge" }
  if {[string match u_od/* $name] && ($orient ne "R0" || [$box yMax] > $core_middle_y || [$box xMin] < $core_middle_x)} {
    lappend wrong "$name is not south and east of the middle, facing south"
  }
  if {[string match u_sm/* $name] && ($orient ne "R0" || [$box xMin] > $core_middle_x || [$box xMax] < $core_middle_x)} {
    lappend wrong "$name is not in the middle, facing south"
  }
}
result macros [expr {[llength [macros]] == 14 && ![llength $wrong]}] "[llength [macros]] macros [lrange $wrong 0 2]"

# pin sides and bit order
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$y0 <= [$::die yMin]} { return south }
  if {$y1 >= [$::die yMax]} { return north }
  if {$x0 <= [$::die xMin]} { return west }
  if {$x1 >= [$::die xMax]} { return east }
  return inside
}

set misplaced {}
set disordered {}
set high_layers {}
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  set expected [expr {[regexp {^(pix_|mem_|clk$|rst_n$)} $name] ? "south" : "west"}]
  if {[edge_of $box] ne $expected} { lappend misplaced "$name [edge_of $box]" }
  if {[[$tech findLayer [lindex $box 4]] getRoutingLevel] > [$top_signal getRoutingLevel]} { lappend high_layers $name }

  # each bit lies east of (south) or above (west) the one before it
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $bit > 0} {
    set before [pin_box "$bus\[[expr {$bit - 1}]\]"]
    set axis [expr {$expected eq "south" ? 0 : 1}]
    if {[lindex $box $axis] <= [lindex $before $axis]} { lappend disordered $name }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 2]"
result bit_order [expr {![llength $disordered]}] "[llength $disordered] bus bits out of order [lrange $disordered 0 2]"

# supply taps: three per rail on the north edge and three on the east edge, TopMetal2, 10 um wide
set tap_faults {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend tap_faults "$net has no pins"
    continue
  }
  set count(north) 0
  set count(east) 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set width [expr {$edge eq "north" ? [$box getDX] : [$box getDY]}]
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { lappend tap_faults "$net tap on [[$box getTechLayer] getName]" }
      if {$width < 10 * $unit} { lappend tap_faults "$net tap [um $width] um wide" }
      if {$edge in {north east}} { incr count($edge) } else { lappend tap_faults "$net tap on the $edge edge" }
    }
  }
  if {$count(north) != 3 || $count(east) != 3} { lappend tap_faults "$net has $count(north) north and $count(east) east taps" }
}
result supply_taps [expr {![llength $tap_faults]}] "three per rail on the north and east edges [lrange $tap_faults 0 2]"

# routing layers: signals on Metal2 to Metal5, supply taps on TopMetal2
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5" && ![llength $high_layers]}]
result routing_layers $layers_ok "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high_layers] signal pins above it"

# Scan chains, traced from each scan_in through the scan inputs, lockup latches,
# and any buffers that repair put between them, to scan_out.
proc sinks_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          set found [concat $found [sinks_through_buffers [$iterm_out getNet]]]
        }
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [string match $::env(LOCKUP_CELL) $master])} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
  return $found
}

proc clock_root {inst} {
  set pin [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "GATE_N" : "CLK"}]
  return [net_root [[$inst findITerm $pin] getNet]]
}

# the clock mux or port that a clock net comes from, through buffers and gates
proc net_root {net} {
  set name [$net getName]
  if {[info exists ::roots($name)]} { return $::roots($name) }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      if {[string match *_mux/u_mux [$source getName]]} {
        set root [$source getName]
      } else {
        set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set root [net_root [[$source findITerm $input] getNet]]
      }
    }
  }
  set ::roots($name) $root
  return $root
}

set chain_faults {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last_root ""
  set latched 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set next [sinks_through_buffers $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flip-flops at [$net getName]"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at [$next getName]" }
      set ended 1
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "SCD"} {
      set root [clock_root $inst]
      incr length
      dict set on_chain [$inst getName] $chain
      if {$last_root ne "" && $root ne $last_root && !$latched} {
        lappend chain_faults "chain $chain changes root without a lockup latch at [$inst getName]"
      }
      if {[string match u_tap/* [$inst getName]]} { lappend chain_faults "TAP register [$inst getName] on chain $chain" }
      set last_root $root
      set latched 0
    } else {
      set latched 1
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended && ![llength $chain_faults]} { lappend chain_faults "chain $chain does not reach scan_out" }
  lappend lengths $length
}
# A spare flip-flop may stay off the chains only while its clock pin is tied.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set scan_flops 0
set off_chain {}
set unused_spares 0
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set name [$inst getName]
  if {[dict exists $on_chain $name]} continue
  if {[regexp {^spare_[0-9]+_} $name] && [tied [$inst findITerm CLK]]} {
    incr unused_spares
  } else {
    lappend off_chain $name
  }
}
if {[llength $off_chain]} { lappend chain_faults "[llength $off_chain] scan flip-flops on no chain ([lindex $off_chain 0])" }
set spare_note [expr {$unused_spares ? ", $unused_spares unused spares with tied clocks off the chains" : ""}]
result chains [expr {![llength $chain_faults] && [llength $lengths] == $::env(SCAN_CHAINS)}] \
  "[llength $lengths] chains of $lengths for $scan_flops scan flip-flops$spare_note [lrange $chain_faults 0 1]"
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result chain_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "shortest $shortest, longest $longest, 5% allowed"

if {[llength $failed]} {
  puts "check_floorplan: FAIL ([join $failed {, }])"
  exit 1
}
puts "check_floorplan: PASS"
