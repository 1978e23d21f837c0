# A written mode SDC: self-contained, and read back on the routed layout

set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set faults {}
if {[regexp -line {^[ \t]*source\M.*} $text line]} { lappend faults "it sources a file: $line" }
if {[regexp -line {^.*/opt/.*$} $text line]} { lappend faults "it names a path under /opt: $line" }
if {[llength $faults]} {
  foreach fault $faults { puts "sdc: $fault" }
  puts "FLOW ERROR: $::env(SDC) is not self-contained"
  exit 1
}

foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] { read_liberty $lib }
read_db $::env(IN)
if {[catch { read_sdc $::env(SDC) } message]} {
  puts "FLOW ERROR: $::env(SDC) does not read back: $message"
  exit 1
}
puts "sdc: $::env(SDC) reads back, with [llength [all_clocks]] clocks"
