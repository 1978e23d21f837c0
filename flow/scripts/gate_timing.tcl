# Timing of the clock gates and their banks on the routed layout, in every mode and corner

foreach name {IN SPEF OUT CLOCK_GATE_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
set spef_files [list $::env(SPEF)]
if {[info exists ::env(RC_CORNERS)] && $::env(RC_CORNERS) ne ""} {
  set spef_files [lmap corner [dict keys $::env(RC_CORNERS)] { string cat [file rootname $::env(SPEF)] _$corner.spef }]
}
foreach path [concat $::env(IN) $spef_files $::env(SDC_FUNC) $::env(SDC_SHIFT) $::env(SDC_BIST)] {
  if {![file isfile $path]} {
    puts "FLOW ERROR: $path is missing"
    exit 1
  }
}

source flow/scripts/load_modes.tcl

# The wrappers of the unit gates are u_clock_gate, and u_core_clock_gate for
# the core side of the register slave. Every other gate drives one bank.
set unit_gate_pattern {(^|/)u_(core_)?clock_gate/[^/]+$}
set worst_count 5

# clock gates
set gates {}
set gate_cells {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  set name [get_full_name $cell]
  dict set gates $name [expr {[regexp $unit_gate_pattern $name] ? "unit" : "bank"}]
  dict set gate_cells $name $cell
}
if {![dict size $gates]} { fail "no $::env(CLOCK_GATE_CELL) in $::env(IN)" }

# clock sources of every mode
set clock_ports {}
foreach mode $::modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
  }
}
set_mode func

# The root of a clock net is found by walking back through buffers and
# inverters: a gate, a clock port, or a cell such as the clock mux whose
# inputs lead back to clock ports. Each net is walked once.
set net_roots {}
set net_objects {}
proc net_root {net} {
  set key [get_full_name $net]
  if {[dict exists $::net_roots $key]} { return [dict get $::net_roots $key] }
  dict set ::net_roots $key {other loop}
  dict set ::net_objects $key $net
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] > 1} { fail "net $key has [llength $driver] drivers" }
  if {$driver eq ""} {
    set root {other undriven}
    foreach port [get_ports -quiet -of_objects $net] {
      set name [get_full_name $port]
      set root [list [expr {[dict exists $::clock_ports $name] ? "port" : "other"}] $name]
    }
  } else {
    set cell [get_property $driver instance]
    set name [get_full_name $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[dict exists $::gates $name]} {
      set root [list gate $name]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set root [net_root [get_nets -of_objects $inputs]]
    } else {
      set root [list other $name]
      foreach pin $inputs {
        set input_net [get_nets -quiet -of_objects $pin]
        if {$input_net eq ""} continue
        if {[lindex [net_root $input_net] 0] in {port mux}} { set root [list mux $name] }
      }
    }
  }
  dict set ::net_roots $key $root
  return $root
}

proc pin_root {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {other unconnected} }
  return [net_root $net]
}

# register classes: bank, unit or free by the root of the clock pin
set register_class {}
set register_clock_pin {}
set register_cells {}
set gate_registers {}
set free_roots {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  lassign [pin_root $pin] kind root
  switch $kind {
    gate {
      set class [dict get $gates $root]
      dict lappend gate_registers $root $cell
    }
    port - mux {
      set class free
      dict incr free_roots $root
    }
    default { set class unclocked }
  }
  dict set register_class $name $class
  dict set register_clock_pin $name $pin
  dict set register_cells $name $cell
}
if {![dict size $register_class]} { fail "no register in $::env(IN)" }

proc gate_pin {name pin} {
  get_pins -of_objects [dict get $::gate_cells $name] -filter "name == $pin"
}

# gates whose own clock comes through another gate
set cascaded {}
dict for {name kind} $gates {
  if {[lindex [pin_root [gate_pin $name CLK]] 0] eq "gate"} { lappend cascaded $name }
}

# pins of the clock trees, from the roots down to the register and gate clock pins
set tree_pins {}
dict for {net root} $net_roots {
  if {[lindex $root 0] ni {gate port mux}} continue
  foreach pin [get_pins -quiet -of_objects [dict get $net_objects $net]] {
    dict set tree_pins [get_full_name $pin] $pin
  }
}

# gating checks at every gate's enable
set enable_pins [lmap name [dict keys $gates] { gate_pin $name GATE }]
set gate_check_rows {}
set worst_rows {}
set untimed {}
foreach scene $::scenes {
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -to $enable_pins -path_delay $side -scenes $scene \
        -group_path_count [expr {10 * [dict size $gates]}] -endpoint_path_count 1] {
      set gate [get_full_name [[get_property $end endpoint] instance]]
      set slack [get_property $end slack]
      if {![dict exists $worst $gate] || $slack < [lindex [dict get $worst $gate] 0]} {
        dict set worst $gate [list $slack [get_full_name [get_property $end startpoint]]]
      }
    }
    if {![dict size $worst]} { fail "no $check check at any gate enable in scene $scene" }
    dict for {gate kind} $gates {
      if {![dict exists $worst $gate]} { lappend untimed "$scene $check $gate" }
    }
    set negative 0
    foreach {gate entry} $worst { if {[lindex $entry 0] < 0} { incr negative } }
    set ranked [lsort -real -stride 2 -index {1 0} $worst]
    lappend gate_check_rows [list $scene $check [dict size $gates] [dict size $worst] $negative \
      [format %.3f [lindex $ranked 1 0]]]
    foreach {gate entry} [lrange $ranked 0 [expr {2 * $worst_count - 1}]] {
      lappend worst_rows [list $scene $check [format %.3f [lindex $entry 0]] $gate [dict get $gates $gate] \
        [lindex $entry 1]]
    }
  }
}

# Clock arrival at one pin in one scene, as {clock early late} per clock, in
# ns after the clock edge that reaches the pin rising.
proc pin_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set result {}
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark early late]} {
      fail "cannot read the arrival at [get_full_name $pin] in scene $scene: $line"
    }
    if {$early eq "---"} continue
    set edge [lindex [$::scene_clocks($clock) waveform] [expr {$mark eq "v"}]]
    set edge [sta::time_sta_ui $edge]
    lappend result [list $clock [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  return $result
}

# Latency is the earliest early and the latest late arrival, and skew the
# spread of the late arrivals, so that derates do not count as skew.
proc add_latency {statistics key early late} {
  upvar $statistics table
  if {![info exists table($key)]} {
    set table($key) [list 1 $early $late $late $late]
    return
  }
  lassign $table($key) count least most least_late most_late
  set table($key) [list [incr count] [expr {min($least, $early)}] [expr {max($most, $late)}] \
    [expr {min($least_late, $late)}] [expr {max($most_late, $late)}]]
}

proc latency_rows {statistics scene clocks classes} {
  upvar $statistics table
  set rows {}
  foreach clock $clocks {
    foreach class $classes {
      if {[info exists table($clock,$class)]} {
        lassign $table($clock,$class) count least most least_late most_late
        lappend rows [list $scene $clock $class $count [format %.3f $least] [format %.3f $most] \
          [format %.3f [expr {$most_late - $least_late}]]]
      } else {
        lappend rows [list $scene $clock $class 0 - - -]
      }
    }
  }
  return $rows
}

# clock latency and skew by register class and at the gates
set register_rows {}
set gate_rows {}
foreach scene $::scenes {
  set_scene $scene
  array unset scene_clocks
  foreach clock [all_clocks] { set scene_clocks([get_full_name $clock]) $clock }
  array unset registers
  set unclocked 0
  dict for {name pin} $register_clock_pin {
    set arrivals [pin_latency $pin $scene]
    if {![llength $arrivals]} { incr unclocked }
    foreach arrival $arrivals {
      lassign $arrival clock early late
      add_latency registers $clock,[dict get $register_class $name] $early $late
    }
  }
  set clocks [lsort [array names scene_clocks]]
  lappend register_rows {*}[latency_rows registers $scene $clocks {bank unit free}]
  if {$unclocked} { lappend register_rows [list $scene - unclocked $unclocked - - -] }

  array unset gate_latency
  dict for {name kind} $gates {
    foreach arrival [pin_latency [gate_pin $name CLK] $scene] {
      lassign $arrival clock early late
      add_latency gate_latency $clock,$kind $early $late
    }
  }
  lappend gate_rows {*}[latency_rows gate_latency $scene $clocks {bank unit}]
}
set_mode func

# worst slew on the clock trees at the slow corner
set slew_rows {}
foreach scene $::scenes {
  if {![string match *_slow $scene]} continue
  set scene_list [list [sta::find_scene $scene]]
  set worst -1
  set worst_pin ""
  dict for {name pin} $tree_pins {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set slew [$vertex slew_scenes_string $transition $scene_list max false 4]
        if {![string is double -strict $slew]} { fail "cannot read the slew at $name in scene $scene: $slew" }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
    }
  }
  lappend slew_rows [list $scene [format %.3f $worst] $worst_pin]
}
if {![llength $slew_rows]} { fail "no slow scene to measure the clock slew in" }

# Holds between gated and free registers, and between the banks of
# different gates. For the last, the gates are numbered and split in two by
# each bit of their number, in both directions: every pair of different gates
# differs in some bit, and no gate is ever on both sides.
set gated {}
set free {}
dict for {name class} $register_class {
  switch $class {
    bank - unit { lappend gated [dict get $register_cells $name] }
    free { lappend free [dict get $register_cells $name] }
  }
}
set gate_sets {}
set bits 1
while {(1 << $bits) < [dict size $gate_registers]} { incr bits }
for {set bit 0} {$bit < $bits} {incr bit} {
  set sides {{} {}}
  set index 0
  dict for {gate cells} $gate_registers {
    set side [expr {($index >> $bit) & 1}]
    lset sides $side [concat [lindex $sides $side] $cells]
    incr index
  }
  if {[llength [lindex $sides 0]] && [llength [lindex $sides 1]]} {
    lappend gate_sets [lindex $sides 0] [lindex $sides 1] [lindex $sides 1] [lindex $sides 0]
  }
}

proc worst_hold {from to scene} {
  if {![llength $from] || ![llength $to]} { return {} }
  set end [lindex [find_timing_paths -from $from -to $to -path_delay min -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { return {} }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set hold_rows {}
foreach scene $::scenes {
  set cases [list gated free [worst_hold $gated $free $scene] free gated [worst_hold $free $gated $scene]]
  set between {}
  foreach {from to} $gate_sets {
    set result [worst_hold $from $to $scene]
    if {[llength $result] && (![llength $between] || [lindex $result 0] < [lindex $between 0])} { set between $result }
  }
  lappend cases gate other_gate $between
  foreach {from to result} $cases {
    if {[llength $result]} {
      lassign $result slack start end
      lappend hold_rows [list $scene $from $to [format %.3f $slack] $start $end]
    } else {
      lappend hold_rows [list $scene $from $to - - -]
    }
  }
}

# report tables, one line a row, columns apart by spaces
proc write_table {channel title header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  puts $channel "\n## $title"
  foreach row [concat [list $header] $rows] {
    puts $channel [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
}

# report
set report [open $::env(OUT) w]
set class_counts [dict create bank 0 unit 0 free 0 unclocked 0]
dict for {name class} $register_class { dict incr class_counts $class }
set gate_counts [dict create bank 0 unit 0]
dict for {name kind} $gates { dict incr gate_counts $kind }
puts $report "Clock gates of $::env(IN)"
puts $report "gates: [dict size $gates] (bank [dict get $gate_counts bank], unit [dict get $gate_counts unit],\
  behind another gate [llength $cascaded])"
puts $report "registers: [dict size $register_class] (bank [dict get $class_counts bank],\
  unit [dict get $class_counts unit], free [dict get $class_counts free], unclocked [dict get $class_counts unclocked])"
puts $report "clock tree pins: [dict size $tree_pins]"
dict for {root count} $free_roots { puts $report "free root: $root ($count registers)" }
foreach name $cascaded { puts $report "behind another gate: $name" }
dict for {name class} $register_class {
  if {$class eq "unclocked"} { puts $report "unclocked: $name" }
}
foreach line $untimed { puts $report "untimed enable: $line" }
write_table $report "gating checks" {scene check gates timed negative worst_ns} $gate_check_rows
write_table $report "worst gating checks" {scene check slack_ns gate class enable_start} $worst_rows
write_table $report "register clock latency" {scene clock class registers min_ns max_ns skew_ns} $register_rows
write_table $report "gate clock latency" {scene clock class gates min_ns max_ns skew_ns} $gate_rows
write_table $report "clock slew at the slow corner" {scene slew_ns pin} $slew_rows
write_table $report "hold between register classes" {scene from to slack_ns start end} $hold_rows
close $report
puts "gate timing: [dict size $gates] gates, [dict size $register_class] registers, report in $::env(OUT)"
