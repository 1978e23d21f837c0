# The abstract LEF read back and held to the routed layout

read_db $::env(IN)
read_lef -library $::env(LEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  puts "FLOW ERROR: $::env(LEF) has no macro $::env(TOP)"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "the macro's size differs from the die"
}

proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# signal pins: the same shapes as in the layout, and no others
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  set layout [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set abstract [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$layout ne $abstract} { lappend faults "$name: $abstract in the abstract, $layout in the layout" }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend faults "[$mterm getName] is not a port of the layout" }
}

# supply pins: each one of the six TopMetal2 taps of its rail, three on the
# north edge and three on the east edge
set taps {}
foreach mterm [$master getMTerms] {
  set kind [$mterm getSigType]
  if {$kind ni {POWER GROUND}} continue
  set name [$mterm getName]
  set layout [shapes [concat {*}[lmap bpin [[$block findBTerm $name] getBPins] { $bpin getBoxes }]]]
  set north 0
  set east 0
  foreach mpin [$mterm getMPins] {
    set pin [shapes [$mpin getGeometry]]
    lassign [lindex $pin 0] layer x0 y0 x1 y1
    if {[llength $pin] != 1 || $layer ne "TopMetal2" || [lsearch -exact $layout [lindex $pin 0]] < 0} {
      lappend faults "$name has a pin that is no tap: $pin"
    } elseif {$y1 == [$die yMax]} {
      incr north
    } elseif {$x1 == [$die xMax]} {
      incr east
    } else {
      lappend faults "$name has a tap on neither the north nor the east edge: $pin"
    }
    lappend taps [lindex $pin 0]
  }
  if {$north != 3 || $east != 3} { lappend faults "$name has $north taps on the north edge and $east on the east edge" }
}
if {[llength $taps] != 12} { lappend faults "[llength $taps] supply pins, where the layout has 12 taps" }

# obstructions: every signal layer, and the grid's layers without the taps
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  foreach tap $taps {
    lassign $tap tap_layer x0 y0 x1 y1
    if {$layer eq $tap_layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "an obstruction on $layer covers the tap at $x0 $y0"
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $obstructed $layer]} { lappend faults "no obstruction on $layer" }
}

if {[llength $faults]} {
  foreach fault $faults { puts "abstract: $fault" }
  puts "FLOW ERROR: the abstract LEF does not match the layout ([llength $faults] faults)"
  exit 1
}
puts "abstract: $signals signal pins as in the layout, [llength $taps] supply pins, each a TopMetal2 tap"
puts "abstract: obstructions [join [lmap {layer count} $obstructed { list $layer $count }] {, }]"
