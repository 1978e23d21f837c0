# Cloned clock gates for large or far banks. A bank of more than
# GATE_CLONE_SINKS clock pins, or wider than GATE_CLONE_SPAN um (half the
# perimeter of its box), is cut in two at its median along the longer side
# until every part fits, and each part past the first gets a copy of the gate
# on the same clock, enable and test enable, so that every gate's subtree
# stays two levels deep. Sourced by the global placement stage, ahead of the
# scan-enable tree, which then takes in the copies' test enables.

set clone_span [expr {$::env(GATE_CLONE_SPAN) * [$tech getDbUnitsPerMicron]}]

# A gate whose enable comes from an input port loses its lead straight off
# the gating check, so where its bank is small anyway it gets a copy for
# every GATE_CLONE_PORT_SINKS registers, whose subtree is one buffer.
set port_gates {}
if {[info exists ::env(GATE_CLONE_PORT_SINKS)] && $::env(GATE_CLONE_PORT_SINKS) ne ""} {
  estimate_parasitics -placement
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] \
    -filter "name == GATE"]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $enables -path_delay max \
      -group_path_count [llength $enables] -endpoint_path_count 1] {
    dict set port_gates [get_full_name [get_property [get_property $path endpoint] instance]] 1
  }
}

proc bank_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bank_parts {iterms} {
  lassign [bank_span $iterms] width height
  if {[llength $iterms] <= $::part_sinks && $width + $height <= $::clone_span} { return [list $iterms] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] [$iterm getId] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  concat [bank_parts [lrange $sorted 0 [expr {$half - 1}]]] [bank_parts [lrange $sorted $half end]]
}

set clone_report [open [file rootname $::env(OUT)]_gate_clone.rpt w]
puts $clone_report [format "%-52s %6s %9s %6s" gate sinks span_um parts]
set gates_cloned 0
set clones 0
set gates [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  $inst getName
}]]
foreach name $gates {
  set gate [$block findInst $name]
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks [lsort -command {apply {{a b} { expr {[$a getId] - [$b getId]} }}} \
    [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  if {![llength $sinks]} continue
  lassign [bank_span $sinks] width height
  set part_sinks $::env(GATE_CLONE_SINKS)
  if {[dict exists $port_gates [string map {\\[ [ \\] ]} $name]] && [llength $sinks] <= $::env(GATE_CLONE_PORT_BANK)} {
    set part_sinks $::env(GATE_CLONE_PORT_SINKS)
  }
  set parts [bank_parts $sinks]
  puts $clone_report [format "%-52s %6d %9.1f %6d" $name [llength $sinks] \
    [expr {($width + $height) / double([$tech getDbUnitsPerMicron])}] [llength $parts]]
  if {[llength $parts] == 1} continue
  incr gates_cloned
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block [$output getName]_clone$index]
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$gate getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr clones
  }
}
puts $clone_report "gates cloned: $gates_cloned, copies: $clones"
close $clone_report
puts "gates cloned: $gates_cloned, copies: $clones"
