# Global placement against the functional constraints, then repair of slew, load and fanout

source flow/scripts/load.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {[info exists ::env(RESET_TREE_FANOUT)] && $::env(RESET_TREE_FANOUT) ne ""} {
  source flow/scripts/reset_tree.tcl
}
if {[info exists ::env(GATE_CLONE_SINKS)] && $::env(GATE_CLONE_SINKS) ne ""} {
  source flow/scripts/gate_clone.tcl
}
if {[info exists ::env(SCAN_ENABLE_TREE_FANOUT)] && $::env(SCAN_ENABLE_TREE_FANOUT) ne ""} {
  source flow/scripts/scan_enable_tree.tcl
}
if {[info exists ::env(CLOCK_GATE_PLACE)] && $::env(CLOCK_GATE_PLACE) ne ""} {
  source flow/scripts/gate_place.tcl
}
estimate_parasitics -placement
repair_design

# Every endpoint is constrained, but for the spare flip-flops, whose clock
# pins are tied.
check_setup -verbose > $::env(OUT).check_setup
set channel [open $::env(OUT).check_setup]
set findings [read $channel]
close $channel
set spares [regexp -all -line {^[ \t]+spare_[0-9]+_\w+/CLK$} $findings]
regsub -all -line {^[ \t]+spare_[0-9]+_\w+/CLK\n} $findings {} findings
if {$spares} {
  regsub -line "^Warning: There are $spares unclocked register/latch pins.\n" $findings {} findings
}
if {[string trim $findings] ne ""} {
  puts [join [lrange [split $findings \n] 0 19] \n]
  fail "check_setup is not clean"
}

report_worst_slack -max
report_tns
write_db $::env(OUT)
