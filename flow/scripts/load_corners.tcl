# Kit views at the slow and fast corners and the design as the previous stage left it

define_corners slow fast
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN)
source $::env(RC_FILE)
foreach pattern $::env(DONT_USE_CELLS) {
  if {[llength [get_lib_cells -quiet $pattern]]} { set_dont_use [get_lib_cells $pattern] }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {dbu} { expr {$dbu / double([$::tech getDbUnitsPerMicron])} }

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# estimates at the corners of sign-off, where they are given
source flow/scripts/rc_corners.tcl
foreach corner {slow fast} {
  set rc_scale [rc_corner_scale $corner]
  if {$rc_scale ne ""} { scale_rc $corner $rc_scale }
}

# worst setup and hold slack at each corner, and the reports of a stage
proc report_stage {reports} {
  file mkdir $reports
  foreach corner {slow fast} {
    puts "$corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "$corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
  report_checks -path_delay min -scenes slow -group_path_count 20 -digits 3 > $reports/hold_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/hold_fast.rpt
  report_clock_latency -scenes slow > $reports/clock_latency.rpt
  report_clock_skew -scenes slow > $reports/clock_skew.rpt
  report_design_area
}
