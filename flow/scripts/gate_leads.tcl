# Lead of every clock gate over its bank at the slow corner in func mode, and
# the gating setup check of the gates whose enables come from input ports

foreach name {IN OUT SDC_FUNC CLOCK_GATE_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# routed parasitics where given, else estimates from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    set path [file rootname $::env(SPEF)]_$corner.spef
    if {![file isfile $path]} { fail "$path is missing" }
    read_spef -corner $corner $path
  }
} else {
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set latest ""
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      fail "cannot read the arrival at [get_full_name $pin]: $line"
    }
    if {$mark ne "^" || $rise_late eq "---"} continue
    if {$latest eq "" || $rise_late > $latest} { set latest $rise_late }
  }
  return $latest
}

# sinks below a net, through buffers and inverters of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend sinks {*}[tree_sinks [get_nets -of_objects $output]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

set port_inputs [all_inputs -no_clocks]
set rows {}
set leads {}
set macro_only {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  set name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set enable_pin [get_pins -of_objects $cell -filter "name == GATE"]
  set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]
  if {$output eq ""} continue
  set gate_arrival [late_arrival $clock_pin]
  if {$gate_arrival eq ""} continue
  # the lead is over the gate's registers; SRAM clock pins below a unit gate
  # are counted apart
  set arrivals {}
  set sinks {}
  set macros 0
  foreach pin [tree_sinks $output] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      incr macros
      continue
    }
    lappend sinks $pin
    set arrival [late_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} {
    lappend macro_only $name
    continue
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]

  # gating setup from the input ports, if any reaches the enable
  set port_slack -
  set port_start -
  set path [lindex [find_timing_paths -from $port_inputs -to $enable_pin -path_delay max -scenes slow \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path ne ""} {
    set port_slack [format %.3f [get_property $path slack]]
    set port_start [get_full_name [get_property $path startpoint]]
  }
  set worst [lindex [find_timing_paths -to $enable_pin -path_delay max -scenes slow -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set slack [expr {$worst eq "" ? "-" : [format %.3f [get_property $worst slack]]}]
  set lead [expr {$last - $gate_arrival}]
  lappend leads $lead
  lappend rows [list $name [llength $sinks] $macros [format %.3f $gate_arrival] [format %.3f $first] [format %.3f $last] \
    [format %.3f [expr {$first - $gate_arrival}]] [format %.3f $lead] $slack $port_slack $port_start]
}
if {![llength $rows]} { fail "no $::env(CLOCK_GATE_CELL) with a clocked bank in $::env(IN)" }

set report [open $::env(OUT) w]
puts $report "# gate registers macros gate_ns bank_first_ns bank_last_ns lead_first_ns lead_ns gating_setup_ns port_setup_ns port"
foreach row [lsort -index 7 -real -decreasing $rows] { puts $report [join $row] }
foreach name $macro_only { puts $report "# no register, only SRAM clock pins: $name" }
close $report
puts [format "gate leads: %d gates, lead %.3f to %.3f ns at the slow corner, report in %s" [llength $rows] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $::env(OUT)]
