# Timing arcs of a block Liberty view that end at the handshake outputs

proc stop {message} {
  puts "view arcs: FAIL, $message"
  exit 1
}

foreach name {VIEW TOP OUTPUTS CLEAR_PORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set view $::env(VIEW)
set clear_port $::env(CLEAR_PORT)
if {![file isfile $view]} { stop "$view is missing" }
if {[catch {read_liberty $view} message]} { stop "$view: $message" }
set cells [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cells] != 1} { stop "$view has no cell $::env(TOP)" }
set cell [lindex $cells 0]
foreach output $::env(OUTPUTS) {
  if {[$cell find_liberty_port $output] eq "NULL"} { stop "$view: $::env(TOP) has no pin $output" }
}
if {[$cell find_liberty_port $clear_port] eq "NULL"} { stop "$view: $::env(TOP) has no pin $clear_port" }

proc transitions {arc_set} {
  set edges {}
  foreach arc [$arc_set timing_arcs] { lappend edges "[$arc from_edge_name]>[$arc to_edge_name]" }
  return [lsort $edges]
}

# An edge-triggered arc comes from a clock pin. A clear reaches an output
# either as Liberty's clear or preset type or, as the view writers give a
# path through a register's clear when they time clear arcs at all, as a
# combinational arc with tables for the fall of the output alone. Logic from
# the reset would pass its rise to a rise of the output as well.
set arcs [dict create]
set clocked [dict create]
set failures 0
foreach arc_set [$cell timing_arc_sets] {
  set to [get_full_name [$arc_set to]]
  if {$to ni $::env(OUTPUTS)} continue
  set from [$arc_set from]
  set from [expr {$from eq "NULL" ? "-" : [get_full_name $from]}]
  set role [$arc_set role]
  set edges [transitions $arc_set]
  set output_falls_only [expr {[llength $edges] && [lsearch -not -glob $edges "*>fall"] < 0}]
  if {$role eq "Reg Clk to Q"} {
    set kind "clock to output"
    dict set clocked $to 1
  } elseif {$from eq $clear_port && ($role eq "Reg Set/Clr" || ($role eq "combinational" && $output_falls_only))} {
    set kind "clear (allowed)"
  } else {
    set kind "logic (not allowed)"
    incr failures
  }
  dict incr arcs [list $to $from $role $edges $kind]
}
if {![dict size $arcs]} { stop "no arc of $view ends at $::env(OUTPUTS)" }

puts "$view: arcs that end at the handshake outputs"
puts [format "  %-14s %-14s %-16s %-20s %-6s %s" output from role transitions groups class]
foreach key [lsort -dictionary [dict keys $arcs]] {
  lassign $key to from role edges kind
  puts [format "  %-14s %-14s %-16s %-20s %-6d %s" $to $from $role [join $edges] [dict get $arcs $key] $kind]
}

# The reset's own checks against its clock, for the record: the recovery
# check is written as a setup check on the reset's rise.
foreach arc_set [$cell timing_arc_sets] {
  if {[get_full_name [$arc_set to]] ne $clear_port || [$arc_set from] eq "NULL"} continue
  puts "  $clear_port check: [$arc_set role] against [get_full_name [$arc_set from]] ([join [transitions $arc_set]])"
}

set unclocked 0
foreach output $::env(OUTPUTS) {
  if {![dict exists $clocked $output]} {
    puts "  $output has no clock-to-output arc"
    incr unclocked
  }
}
if {$failures || $unclocked} {
  puts "view arcs: FAIL, $failures timing groups to the handshake outputs are neither from a clock nor a clear\
    of $clear_port, and $unclocked outputs have no clock-to-output arc"
  exit 1
}
puts "view arcs: PASS, every arc to the handshake outputs is from a clock or a clear of $clear_port"
