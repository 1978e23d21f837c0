# Global placement against the functional constraints, then repair of slew, load and fanout

source flow/scripts/load.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design

# every endpoint constrained
check_setup -verbose > $::env(OUT).check_setup
if {[file size $::env(OUT).check_setup]} {
  puts [exec head -20 $::env(OUT).check_setup]
  fail "check_setup is not clean"
}

report_worst_slack -max
report_tns
write_db $::env(OUT)
