# Estimates at the parasitic corners of sign-off

# Sign-off times the slow corner with the extracted capacitance scaled up and
# the fast one with it scaled down, resistance as extracted. The estimates of
# placement, clock tree and global routing take the RC file's values scaled
# the same way, so that every repair aims at the margin that sign-off judges.
proc scale_rc {corner scale} {
  set channel [open $::env(RC_FILE)]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set words {}
    set scaled 0
    foreach word $arguments {
      if {$scaled} {
        set word [expr {$word * $scale}]
        set scaled 0
      } elseif {$word eq "-capacitance"} {
        set scaled 1
      }
      lappend words $word
    }
    if {$corner ne ""} { lappend words -corner $corner }
    $command {*}$words
    incr count
  }
  if {$count == 0} { fail "no wire values in $::env(RC_FILE)" }
}

# corner and capacitance scale pairs, such as {slow 1.12 typ 1.0 fast 0.88}
proc rc_corner_scale {corner} {
  if {![info exists ::env(RC_CORNERS)] || $::env(RC_CORNERS) eq ""} { return "" }
  if {![dict exists $::env(RC_CORNERS) $corner]} { fail "RC_CORNERS has no $corner corner" }
  dict get $::env(RC_CORNERS) $corner
}
