# Paths from input ports to output ports in one mode, clock ports aside

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

proc stop {message} {
  puts "port paths $::mode: FAIL, $message"
  exit 1
}

foreach name {NETLIST TOP MODE MODE_SDCS LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
if {$mode ni {func shift bist}} { stop "unknown mode $mode (func, shift or bist)" }
foreach path [concat $::env(NETLIST) $::env(MODE_SDCS) $::env(LIBS)] {
  if {![file isfile $path]} { stop "$path is missing" }
}

# netlist and constraints
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} { stop "$lib: $message" }
}
if {[catch {read_verilog $::env(NETLIST)} message]} { stop "$::env(NETLIST): $message" }
if {[catch {link_design $::env(TOP)} message] || [catch {get_cells *}]} {
  stop "$::env(NETLIST) does not link: $message"
}
set cells 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    stop "[get_full_name $instance] is a [get_property $instance ref_name], which no library has"
  }
  incr cells
}
$iterator finish
foreach sdc $::env(MODE_SDCS) {
  if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
}

# The clock ports are left out, and so are the ports that case analysis holds,
# since they carry no transition in this mode.
set held {}
set inputs {}
set input_names [dict create]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    lappend held "[get_full_name $port]=[sta::pin_case_logic_value $pin]"
  } elseif {![sta::is_clock_src $pin]} {
    lappend inputs $port
    dict set input_names [get_full_name $port] 1
  }
}
set outputs [all_outputs]
if {![llength $held]} { stop "the constraints set no case analysis on a port" }
if {![llength $inputs] || ![llength $outputs]} { stop "no input or no output port to examine" }
puts "$::env(NETLIST): $cells cells, [llength $inputs] inputs and [llength $outputs] outputs examined"
puts "case analysis: [join [lsort -dictionary $held]]"

# Arcs that pass a transition on, by their role in the timer's graph. A
# register's clock-to-output arc ends the walk. Its asynchronous clear or set
# arc does not, but the path is marked as passing through it.
set logic_roles {wire combinational {tristate enable} {tristate disable} {Latch D to Q}}
set clear_roles {{Reg Set/Clr}}
set end_roles {{Reg Clk to Q} {Latch En to Q} setup hold recovery removal width period skew nochange
  {min clock tree path} {max clock tree path}}

proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { return $name }
  return "$name ([get_property [$pin instance] ref_name])"
}

# Walk back from each output over the arcs that case analysis leaves enabled.
# A state is a vertex and whether a clear or set arc lies between it and the
# output, so the same input can reach an output both ways and both are kept.
set edges 0
set found [dict create]
foreach output $outputs {
  set output_name [get_full_name $output]
  set toward [dict create]
  set stack {}
  foreach vertex [[sta::get_port_pin $output] vertices] {
    dict set toward [list $vertex 0] {}
    lappend stack [list $vertex 0]
  }
  while {[llength $stack]} {
    set state [lindex $stack end]
    set stack [lreplace $stack end end]
    lassign $state vertex through_clear
    set in_edges [$vertex in_edge_iterator]
    while {[$in_edges has_next]} {
      set edge [$in_edges next]
      set role [$edge role]
      if {$role in $end_roles} continue
      if {$role in $clear_roles} {
        set next_clear 1
      } elseif {$role in $logic_roles} {
        set next_clear $through_clear
      } else {
        stop "arc [$edge to_string] has the role $role, which the walk does not know"
      }
      if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} continue
      incr edges
      set from [$edge from]
      set next [list $from $next_clear]
      if {[dict exists $toward $next]} continue
      dict set toward $next $state
      set pin [$from pin]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
      if {[$pin is_top_level_port]} {
        set input_name [get_full_name $pin]
        if {![dict exists $input_names $input_name]} continue
        set kind [expr {$next_clear ? "clear" : "logic"}]
        if {[dict exists $found $kind $input_name $output_name]} continue
        set path {}
        for {set step $next} {$step ne {}} {set step [dict get $toward $step]} {
          lappend path [pin_label [[lindex $step 0] pin]]
        }
        dict set found $kind $input_name $output_name $path
        continue
      }
      lappend stack $next
    }
    $in_edges finish
  }
}
if {$edges == 0} { stop "no arc was examined" }

# The timer's own search, with clear and set arcs enabled, must reach no
# output that the walk did not, or the walk has missed an arc.
set sta_preset_clear_arcs_enabled 1
set missed {}
set timed 0
foreach input $inputs {
  set input_name [get_full_name $input]
  set ends [find_timing_paths -from $input -to $outputs -unconstrained -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set output_name [get_full_name [[$end vertex] pin]]
    if {![dict exists $found logic $input_name $output_name] && ![dict exists $found clear $input_name $output_name]} {
      lappend missed "$input_name -> $output_name"
    }
    incr timed
  }
}
if {[llength $missed]} { stop "the timer finds [llength $missed] paths that the walk did not: [join $missed {, }]" }
puts "timer: $timed input to output pairs, all of them found by the walk"

proc report {kind heading} {
  if {![dict exists $::found $kind]} {
    puts "$heading: none"
    return 0
  }
  set pairs 0
  puts "$heading:"
  foreach input [lsort -dictionary [dict keys [dict get $::found $kind]]] {
    foreach output [lsort -dictionary [dict keys [dict get $::found $kind $input]]] {
      puts "  $input -> $output"
      foreach pin [dict get $::found $kind $input $output] { puts "      $pin" }
      incr pairs
    }
  }
  return $pairs
}

set clear_pairs [report clear "through an asynchronous clear or set (allowed)"]
set logic_pairs [report logic "through logic alone"]
if {$logic_pairs} {
  puts "port paths $mode: FAIL, $logic_pairs input to output pairs through logic alone, $clear_pairs through a clear"
  exit 1
}
puts "port paths $mode: PASS, no input reaches an output through logic alone, $clear_pairs through a clear"
