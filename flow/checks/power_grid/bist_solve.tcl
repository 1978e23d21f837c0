# Static solution of both supply nets with each instance at a given power

proc stop {message} {
  puts "BIST solve: FAIL, $message"
  exit 1
}

foreach name {DEF TECH_LEF STDCELL_LEF MACRO_LEFS POWER SUPPLY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach path [concat $::env(DEF) $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS) $::env(POWER)] {
  if {![file isfile $path]} { stop "$path is missing" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# The power file names instances without the DEF's escapes. No Liberty is
# read, so each instance draws exactly the power given.
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set stream [open $::env(POWER)]
set count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  if {![info exists by_name($name)]} { stop "the layout has no instance $name" }
  psm::set_inst_power $by_name($name) [sta::cmd_scene] $watts
  incr count
}
close $stream
if {$count == 0} { stop "$::env(POWER) names no instance" }

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv -enable_em -em_outfile $::env(OUT)/$net.current.csv
}
puts "BIST solve: $count instances, written to $::env(OUT)"
