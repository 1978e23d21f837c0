# Every setup endpoint within SLACK_LIMIT of failing at the slow corner in
# func mode, with the start of its worst path, one line a path

foreach name {IN OUT SDC_FUNC SLACK_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
source flow/scripts/load_corners.tcl
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_LIMIT) -sort_by_slack]
set channel [open $::env(OUT) w]
puts $channel "# slack group start end start_kind end_kind start_clock end_clock"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kinds {}
  foreach pin [list $start $end] {
    if {[get_property -quiet $pin is_port] eq "1" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      lappend kinds port
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend kinds macro
    } elseif {[get_property [get_property $cell liberty_cell] is_clock_gate] eq "1" ||
              [string match sg13g2_slgcp* [get_property $cell ref_name]]} {
      lappend kinds gate
    } else {
      lappend kinds register
    }
  }
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
  }
  set group [expr {[regexp {/RESET_B$} [get_full_name $end]] ? "asynchronous" : [lindex $clocks 1]}]
  puts $channel [format "%.3f %s %s %s %s %s %s %s" [get_property $path slack] \
    $group [get_full_name $start] [get_full_name $end] {*}$kinds {*}$clocks]
}
close $channel
puts "path ends: [llength $paths] endpoints within $::env(SLACK_LIMIT) ns, in $::env(OUT)"
