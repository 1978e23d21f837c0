# Setup and hold at every input pin of the registers that a metal-only ECO
# wired, in every mode and corner of the final layout

source flow/scripts/load_modes.tcl

set pins {}
foreach name $::env(ECO_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "eco timing: no register $name" }
  foreach pin {D SCD SCE RESET_B} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend pins $name/$pin }
  }
}

set channel [open $::env(OUT) w]
puts $channel [format "%-40s %-12s %9s %9s" pin scene setup hold]
foreach pin $pins {
  foreach scene $::scenes {
    set row {}
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -to [get_pins $pin] -format end -digits 3]
      if {[regexp {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        lappend row $slack
      } else {
        lappend row -
      }
    }
    puts $channel [format "%-40s %-12s %9s %9s" $pin $scene {*}$row]
  }
}
close $channel
