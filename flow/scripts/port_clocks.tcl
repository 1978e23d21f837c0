# Clock insertion delay and skew at the port registers, one corner and mode a session

proc fail {message} {
  puts "port clocks: FAIL, $message"
  exit 1
}

foreach name {IN SPEF CORNER CORNER_LIBS RC_FILE MODE MODE_SDC CLOCKS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(IN) $::env(SPEF) $::env(CORNER_LIBS) $::env(MODE_SDC)] {
  if {![file isfile $path]} { fail "$path is missing" }
}

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
source $::env(RC_FILE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# register clock pins by instance, macros left out
set block [ord::get_db_block]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_full_name [$pin instance]]
  if {[[[$block findInst $inst] getMaster] isBlock]} continue
  set clock_pin($inst) $pin
}
if {![array size clock_pin]} { fail "the layout has no register" }

# Registers at the ports are the ends of timed paths from the inputs and the
# starts of timed paths to the outputs. Recovery checks are left out, since
# trst_n would otherwise pull in every TAP register.
foreach pin [all_registers -edge_triggered -async_pins] { set async([get_full_name $pin]) 1 }
set to_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![info exists async([get_full_name $pin])]} { lappend to_pins $pin }
}
set found {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $to_pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [get_full_name [[get_property $end endpoint] instance]]
  if {[info exists clock_pin($inst)]} { dict set found $inst 1 }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {[$start instance] eq "NULL"} continue
  set inst [get_full_name [$start instance]]
  if {[info exists clock_pin($inst)]} { dict set found $inst 1 }
}

# Each register's latency is midway between its early and late arrival. A
# register that the clock reaches inverted counts from the falling edge.
set out [open $::env(OUT) w]
puts $out [join {clock mode corner registers min_ns mean_ns max_ns skew_ns earliest latest} \t]
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} { fail "the $::env(MODE) constraints have no clock $name" }
  set edges [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set latency {}
  dict for {inst _} $found {
    set pin $clock_pin($inst)
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp "\\($name (\[\\^v\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> mark early late]} {
      if {[regexp "\\($name \[\\^v\]\\)" $text]} { fail "cannot read the arrival of $name at [get_full_name $pin]" }
      continue
    }
    set edge [lindex $edges [expr {$mark eq "v"}]]
    dict set latency [get_full_name $pin] [expr {($early + $late) / 2 - $edge}]
  }
  if {![dict size $latency]} { fail "$name reaches no register at the ports in mode $::env(MODE)" }

  set ranked [lsort -real -stride 2 -index 1 $latency]
  set values [dict values $latency]
  set least [lindex $ranked 1]
  set most [lindex $ranked end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [join [list $name $::env(MODE) $::env(CORNER) [llength $values] [format %.3f $least] [format %.3f $mean] \
    [format %.3f $most] [format %.3f [expr {$most - $least}]] [lindex $ranked 0] [lindex $ranked end-1]] \t]
  puts [format "port clocks: %s %s %s, %d registers, %.3f to %.3f ns, mean %.3f ns" \
    $name $::env(MODE) $::env(CORNER) [llength $values] $least $most $mean]
}
close $out
