# SRAM capture registers on the routed layout at the slow corner: the offset
# of each one's clock from its macro's, the setup slack of the read path into
# it and, where its clock comes later than the macro's, the worst slack of the
# paths that it launches

foreach name {IN SPEF OUT SDC_FUNC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

proc late_rise {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $late ne "---"} { return $late }
  }
  return ""
}

set rows {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  set macro_name [get_full_name $macro]
  foreach output [get_pins -of_objects $macro -filter "direction == output"] {
    set port [get_property $output lib_pin_name]
    regexp {^([AB])_} $port -> side
    set clock_pin [get_pins $macro_name/${side}_CLK]
    set macro_clock [late_rise $clock_pin]
    if {$macro_clock eq ""} continue
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_property $load instance]
      if {![get_property [get_property $cell liberty_cell] is_sequential]} continue
      set register_clock [late_rise [get_pins -of_objects $cell -filter "is_clock == 1"]]
      if {$register_clock eq ""} continue
      set read [lindex [find_timing_paths -to $load -path_delay max -scenes slow -group_path_count 1] 0]
      set offset [expr {$register_clock - $macro_clock}]
      set launched -
      if {$offset > 0} {
        set path [lindex [find_timing_paths -from $cell -path_delay max -scenes slow -group_path_count 1] 0]
        if {$path ne ""} { set launched [format %.3f [get_property $path slack]] }
      }
      lappend rows [list [get_full_name $cell] $macro_name $port [format %.3f $offset] \
        [format %.3f [get_property $read slack]] $launched]
    }
  }
}
if {![llength $rows]} { fail "no register reads an SRAM output directly in $::env(IN)" }

set channel [open $::env(OUT) w]
puts $channel "# register macro pin offset_ns read_slack_ns launched_slack_ns"
foreach row [lsort -index 4 -real $rows] { puts $channel [join $row] }
close $channel
set offsets [lmap row $rows { lindex $row 3 }]
set later 0
foreach offset $offsets { if {$offset > 0} { incr later } }
puts [format "SRAM capture: %d registers, clock offset %.3f to %.3f ns from the macro's, %d later than the macro's, worst read slack %.3f ns" \
  [llength $rows] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $later [lindex [lsort -index 4 -real $rows] 0 4]]
