# Clock trees, then timing repair against the propagated clocks

source flow/scripts/load_corners.tcl
read_sdc $::env(SDC_FUNC)

# A buffer at every port that switches, so that the outside sees one known
# load and driver. Clock ports get the root of their tree instead.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports leaves out inputs under case analysis (scan_mode, scan_en) and
# some reset inputs, so those get their buffer one by one.
foreach name {scan_mode scan_en trst_n aresetn rst_n} {
  set loads [[$block findNet $name] getITerms]
  if {[llength $loads] == 1 && [string match $::env(PORT_BUFFER) [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net $name -buffer_cell $::env(PORT_BUFFER) -buffer_name ${name}_port -net_name ${name}_buffered
}

# Repair once moved a reset load of trst_n ahead of its buffer, so the port
# nets keep their one buffer from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk aclk tck}} continue
  if {[llength [$net getITerms]] == 1} { set_dont_touch [get_nets [$net getName]] }
}
detailed_placement

# Trees start at the clock ports and pass the clock muxes in u_clkrst, so the
# clk and aclk trees hang below the mux outputs and every unit clock gate, and
# the SRAM clock pins are leaves of the same trees as the registers. The
# kit's fanout limit of 8 holds on clock nets too, so leaf clusters are 8 sinks
# at most. The skew bound keeps the tree builder from spending skew on data
# paths, because port budgets count from the mean arrival at the registers.
set cts_options {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} { lappend cts_options -buf_list $::env(CTS_BUFFERS) }
if {[info exists ::env(CTS_MAX_DIAMETER)] && $::env(CTS_MAX_DIAMETER) ne ""} {
  lappend cts_options -sink_clustering_max_diameter $::env(CTS_MAX_DIAMETER)
}
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} { lappend cts_options -max_slew $::env(CTS_MAX_SLEW) }
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$cts_options

# The tree builder can leave a gate's net of a few registers with no tree
# buffer, which sign-off counts as no tree, so each such net gets one.
if {[info exists ::env(CTS_GATED_NET_BUFFER)] && $::env(CTS_GATED_NET_BUFFER) ne ""} {
  set gated_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_GATED_NET_BUFFER) \
      -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
    incr gated_buffers
  }
  puts "gate nets without a tree buffer, now buffered: $gated_buffers"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A gate whose enable comes from an input port loses its lead straight off
# the gating check, so its subtree is built of stronger buffers.
if {[info exists ::env(CTS_PORT_GATE_BUFFER)] && $::env(CTS_PORT_GATE_BUFFER) ne ""} {
  set strong [[ord::get_db] findMaster $::env(CTS_PORT_GATE_BUFFER)]
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] \
    -filter "name == GATE"]
  set port_gates {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $enables -path_delay max -scenes slow \
      -group_path_count [llength $enables] -endpoint_path_count 1] {
    lappend port_gates [get_full_name [get_property [get_property $path endpoint] instance]]
  }
  set resized 0
  foreach name [lsort -unique $port_gates] {
    set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
          $inst swapMaster $strong
          incr resized
        }
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  puts "gates with enables from input ports: [llength [lsort -unique $port_gates]], tree buffers made stronger: $resized"
  estimate_parasitics -placement
}
report_clock_latency -scenes slow

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage [file rootname $::env(OUT)]

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
