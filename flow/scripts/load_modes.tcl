# Kit views, the routed design and every mode's constraints at the slow and fast corners

set ::corner_libs [dict create \
  slow [concat $::env(STDCELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] \
  fast [concat $::env(STDCELL_FAST_LIB) $::env(MACRO_FAST_LIBS)]]
if {[info exists ::env(RC_CORNERS)] && [dict exists $::env(RC_CORNERS) typ]} {
  dict set ::corner_libs typ [concat $::env(STDCELL_TYP_LIB) $::env(MACRO_TYP_LIBS)]
}
foreach lib [concat {*}[dict values $::corner_libs]] {
  read_liberty $lib
}
read_db $::env(IN)
source $::env(RC_FILE)
foreach pattern $::env(DONT_USE_CELLS) {
  if {[llength [get_lib_cells -quiet $pattern]]} { set_dont_use [get_lib_cells $pattern] }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# The rules file holds one model. Without corners every scene reads its
# parasitics as extracted, and with them each corner reads its own scaled copy.
source flow/scripts/rc_corners.tcl
set corner_spef [dict create]
if {[rc_corner_scale slow] eq ""} {
  read_spef -name routed $::env(SPEF)
  dict set corner_spef slow routed
  dict set corner_spef fast routed
} else {
  foreach corner [dict keys $::corner_libs] {
    rc_corner_scale $corner
    read_spef -name ${corner}_rc [file rootname $::env(SPEF)]_$corner.spef
    dict set corner_spef $corner ${corner}_rc
  }
}

# modes and scenes
set ::clock_tree_built 1
set ::modes {func shift bist}
set ::scenes {}
foreach mode $::modes {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
foreach mode $::modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  dict for {corner libs} $::corner_libs {
    define_scene ${mode}_$corner -mode $mode -spef [dict get $corner_spef $corner] -liberty $libs
    lappend ::scenes ${mode}_$corner
  }
}
set_mode func

# worst slack of one scene, setup (max) or hold (min)
proc scene_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -digits 4]
  set worst ""
  foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { fail "no $side slack for scene $scene" }
  return $worst
}

# setup and hold by scene, and the worst of each over all scenes
proc report_scenes {title} {
  set worst_setup ""
  set worst_hold ""
  puts "$title:"
  puts [format "  %-12s %10s %10s" scene setup hold]
  foreach scene $::scenes {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    puts [format "  %-12s %10.4f %10.4f" $scene $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
  return [list $worst_setup $worst_hold]
}

proc report_scene_paths {reports} {
  file mkdir $reports
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/hold_$scene.rpt
  }
  report_design_area
}
