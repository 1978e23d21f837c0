# Kit views and the design as the previous stage left it

if {[string match *.v $::env(IN)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
if {[string match *.v $::env(IN)]} {
  read_verilog $::env(IN)
  link_design $::env(TOP)
} else {
  read_db $::env(IN)
}
source $::env(RC_FILE)
# the pads in the list matter only to synthesis, which could take them for buffers
foreach pattern $::env(DONT_USE_CELLS) {
  if {[llength [get_lib_cells -quiet $pattern]]} { set_dont_use [get_lib_cells $pattern] }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {dbu} { expr {$dbu / double([$::tech getDbUnitsPerMicron])} }
proc dbu {microns} { expr {round($microns * [$::tech getDbUnitsPerMicron])} }

# Report and stop: make sees the failed exit and keeps no database.
proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# estimates at the slow corner of sign-off, where one is given
source flow/scripts/rc_corners.tcl
set rc_scale [rc_corner_scale slow]
if {$rc_scale ne ""} { scale_rc "" $rc_scale }
