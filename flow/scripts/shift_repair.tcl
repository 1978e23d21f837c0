# Scan test mode: skew of the port registers on tck, then hold repair

source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In this mode scan_en reaches every flip-flop and the TAP has tdi, tms and
# tdo, so every register is on a port path. Each must arrive within
# PORT_SKEW_LIMIT of the mean at the slow corner, which holds only if the tck
# branch to the TAP is as long as the trees behind the clock muxes.
proc tck_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(tck \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}
set arrivals {}
foreach pin [all_registers -rise_clock tck -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} continue
  set at [tck_arrival $pin]
  if {$at ne ""} { dict set arrivals [get_full_name $pin] $at }
}
if {[dict size $arrivals] < 1000} { fail "only [dict size $arrivals] registers have a tck arrival" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set tap {}
set worst 0.0
dict for {pin at} $arrivals {
  if {[string match u_tap/* $pin]} { lappend tap $at }
  if {abs($at - $mean) > abs($worst)} {
    set worst [expr {$at - $mean}]
    set worst_pin $pin
  }
}
set tap_mean [expr {[tcl::mathop::+ {*}$tap] / [llength $tap]}]
puts [format "shift port skew: %d registers, mean tck arrival %.3f ns, TAP mean %.3f ns (%d registers), worst %+.3f ns at %s" \
  [dict size $arrivals] $mean $tap_mean [llength $tap] $worst $worst_pin]
if {abs($worst) > $::env(PORT_SKEW_LIMIT)} { fail "a shift-mode port register is [format %.3f $worst] ns off the mean" }

# hold on the shift paths and across the lockup latches
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage [file rootname $::env(OUT)]

write_db $::env(OUT)
