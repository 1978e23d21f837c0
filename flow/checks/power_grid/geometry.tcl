# Supply geometry of a layout for the electromigration check: wires, vias with
# their cut counts, block pins, macro outlines and macro supply pins, in um

proc stop {message} {
  puts "power grid geometry: FAIL, $message"
  exit 1
}

foreach name {DEF TECH_LEF STDCELL_LEF MACRO_LEFS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach path [concat $::env(DEF) $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS)] {
  if {![file isfile $path]} { stop "$path is missing" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

proc um {args} {
  lmap value $args { format %.4f [expr {$value / $::units}] }
}

proc line {args} {
  puts $::out [join $args \t]
}

set die [$block getDieArea]
line die {*}[um [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# A via's boxes are in its own coordinates: the shift to the layout comes from
# the bounding box of the placed via.
proc via_boxes {net sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  if {$via eq "NULL"} { stop "a via of $net has no definition" }
  set boxes [$via getBoxes]
  set left [lindex [lsort -integer [lmap box $boxes { $box xMin }]] 0]
  set bottom [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
  set dx [expr {[$sbox xMin] - $left}]
  set dy [expr {[$sbox yMin] - $bottom}]
  set cuts 0
  set cut_layer ""
  set metal {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
      if {![info exists cut_box]} { set cut_box $rect }
      set cut_box [list [expr {min([lindex $cut_box 0], [lindex $rect 0])}] [expr {min([lindex $cut_box 1], [lindex $rect 1])}] \
        [expr {max([lindex $cut_box 2], [lindex $rect 2])}] [expr {max([lindex $cut_box 3], [lindex $rect 3])}]]
    } else {
      lappend metal [$layer getName] $rect
    }
  }
  if {$cuts == 0} { stop "a via of $net has no cut" }
  line via $net $cut_layer $cuts {*}[um {*}$cut_box]
  foreach {layer rect} $metal { line pad $net $layer {*}[um {*}$rect] }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { stop "the layout has no net $name" }

  # straps, rails and vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        via_boxes $name $sbox
      } else {
        line wire $name [[$sbox getTechLayer] getName] {*}[um [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  # taps
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        line tap $name [[$box getTechLayer] getName] {*}[um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# macros and their supply pins, placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  line macro [$inst getName] [$master getName] {*}[um $x0 $y0 [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { stop "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set left [$shape xMin]
        set bottom [$shape yMin]
        set right [$shape xMax]
        set top [$shape yMax]
        switch $orient {
          R0 { set rect [list $left $bottom $right $top] }
          MX { set rect [list $left [expr {$height - $top}] $right [expr {$height - $bottom}]] }
          MY { set rect [list [expr {$width - $right}] $bottom [expr {$width - $left}] $top] }
          R180 { set rect [list [expr {$width - $right}] [expr {$height - $top}] [expr {$width - $left}] [expr {$height - $bottom}]] }
          default { stop "[$inst getName] is placed $orient, which this script does not turn" }
        }
        lassign $rect left bottom right top
        line pad [$net getName] [[$shape getTechLayer] getName] \
          {*}[um [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
      }
    }
  }
}

close $out
puts "power grid geometry: written to $::env(OUT)"
