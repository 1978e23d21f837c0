# Clock gates beside their banks: each gate moves to the middle of the
# registers that it clocks, and detailed placement legalizes it later.
# Sourced by the global placement stage, ahead of the clock tree.

set gate_report [open [file rootname $::env(OUT)]_gate_place.rpt w]
puts $gate_report [format "%-48s %6s %9s %9s %9s" gate sinks span_um before_um after_um]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  lassign [$inst getLocation] old_x old_y
  set before [expr {(abs($old_x - $x) + abs($old_y - $y)) / 1000.0}]
  $inst setLocation $x $y
  incr moved
  puts $gate_report [format "%-48s %6d %9.1f %9.1f %9.1f" [$inst getName] [llength $xs] $span $before 0.0]
}
puts $gate_report "gates moved to the middle of their registers: $moved"
close $gate_report
puts "gates moved to the middle of their registers: $moved"
