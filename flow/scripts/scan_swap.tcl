# Scan flip-flops in place of the plain ones, ahead of the power grid

source flow/scripts/load.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_FROM)* [[$inst getMaster] getName]]} continue

  # The TAP runs the chains, so its own registers stay off them.
  if {[string match u_tap/* [$inst getName]]} {
    incr kept
  } else {
    lappend plain $inst
  }
}

# The scan cell has two pins more, so each flip-flop is made anew under its
# own name and given the old connections.
foreach inst $plain {
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set to [string map [list $::env(SCAN_FLOP_FROM) $::env(SCAN_FLOP_TO)] $from]
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} { fail "no scan flip-flop $to for $from" }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }

  # Until the chains are stitched each flip-flop shifts its own output.
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
}
set swapped [llength $plain]

puts "scan swap: $swapped flip-flops swapped, $kept TAP flip-flops kept"
if {$swapped == 0} { fail "no flip-flop was swapped" }

write_db $::env(OUT)
