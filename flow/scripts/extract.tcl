# Parasitics of a routed layout

source flow/scripts/load_corners.tcl

# Wires and vias take the technology LEF's resistance, as at sign-off. The RC
# file of the estimates sets the vias about ten thousand times lower, which
# made clock trees with many vias look early.
set lef [read [set channel [open $::env(TECH_LEF)]]]
close $channel
foreach {- name body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)^\s*END\s+\1\M} $lef] {
  if {[regexp -line {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $body -> ohms]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
  }
}

# The extraction drops the router's patches from the database in memory, so
# this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)

# Copies at the corners of sign-off, each with its capacitance scale in the
# header, which every reader applies to the values
source flow/scripts/rc_corners.tcl
if {[rc_corner_scale slow] ne ""} {
  set channel [open $::env(OUT)]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::env(RC_CORNERS) {
    set copy [file rootname $::env(OUT)]_$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { fail "no *C_UNIT 1 PF line in $::env(OUT)" }
    set channel [open $copy w]
    puts -nonewline $channel $scaled
    close $channel
  }
}
