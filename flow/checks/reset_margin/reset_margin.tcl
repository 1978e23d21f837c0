# Worst recovery and removal slack of the asynchronous clears, and the worst
# setup and hold slack between clk and aclk, in one mode at one corner

set label "[expr {[info exists ::env(MODE)] ? $::env(MODE) : {}}] [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {}}]"

proc stop {message} {
  puts "reset margin $::label: FAIL, $message"
  exit 1
}

foreach name {NETLIST TOP MODE CORNER MODE_SDCS LIBS SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach path [concat $::env(NETLIST) $::env(MODE_SDCS) $::env(LIBS) $::env(SPEF)] {
  if {![file isfile $path]} { stop "$path is missing" }
}

# netlist, parasitics and constraints
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} { stop "$lib: $message" }
}
if {[catch {read_verilog $::env(NETLIST)} message]} { stop "$::env(NETLIST): $message" }
if {[catch {link_design $::env(TOP)} message] || [catch {get_cells *}]} {
  stop "$::env(NETLIST) does not link: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} { stop "$::env(SPEF): $message" }

# The constraints count port budgets from the clocks' arrival at the
# registers, which they measure only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
}
set_propagated_clock [all_clocks]

# Every clear pin of the netlist, and the worst recovery and removal check at
# each: the asynchronous group holds the checks against a clock edge, and the
# path delay group those that the constraints bound from a reset port
set clear_pins {}
foreach pin [get_pins -hierarchical */RESET_B] { dict set clear_pins [get_full_name $pin] 1 }
foreach pin [get_pins -hierarchical */SET_B] { dict set clear_pins [get_full_name $pin] 1 }
if {![dict size $clear_pins]} { stop "the netlist has no clear pin" }

proc worst {kind} {
  set delay [expr {$kind eq "recovery" ? "max" : "min"}]
  set worst ""
  set worst_start ""
  set worst_end ""
  set timed [dict create]
  foreach group [list asynchronous "path delay"] {
    foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $::clear_pins $end]} { continue }
      dict set timed $end 1
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_start [get_full_name [get_property $path startpoint]]
        set worst_end $end
      }
    }
  }
  if {$worst eq ""} { return [list "" 0 "" ""] }
  return [list [format %.3f $worst] [dict size $timed] $worst_start $worst_end]
}

# clk and aclk in each direction, for the pin skew that the chip may leave
proc pair {from to delay} {
  if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
    return ""
  }
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

lassign [worst recovery] recovery recovery_ends recovery_start recovery_end
lassign [worst removal] removal removal_ends removal_start removal_end
set pins [dict size $clear_pins]
if {$recovery eq ""} { set recovery none }
if {$removal eq ""} { set removal none }
puts "recovery $::label: $recovery ns at $recovery_end from $recovery_start, timed at $recovery_ends of $pins clear pins"
puts "removal $::label: $removal ns at $removal_end from $removal_start, timed at $removal_ends of $pins clear pins"
foreach {from to} {clk aclk aclk clk} {
  puts "pair $::label $from -> $to: setup [pair $from $to max] ns, hold [pair $from $to min] ns"
}
puts "reset margin $::label: measured"
