# Power of the clock network at the typical corner on the routed layout: the
# clock groups of report_power, which follow the clock alone

foreach name {IN SPEF OUT SDC_FUNC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
read_liberty $::env(STDCELL_TYP_LIB)
foreach lib $::env(MACRO_TYP_LIBS) { read_liberty $lib }
read_db $::env(IN)
read_spef [file rootname $::env(SPEF)]_typ.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
with_output_to_variable text { report_power -digits 5 }
set channel [open $::env(OUT) w]
puts $channel $text
close $channel
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  puts "FLOW ERROR: no clock group in report_power"
  exit 1
}
puts "clock network at typ: [format %.3f [expr {$total * 1000}]] mW"
