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
# The gates named in CTS_GATE_LIST, those to which a first tree gave too long
# a lead, get their subtrees here, ahead of the tree builder, which then
# balances the clock up to their clock pins and leaves the subtrees alone: a
# root buffer beside the gate and, where the bank has more than eight clock
# pins or spans more than CTS_GATE_LEAF_SPAN um, a leaf buffer in the middle
# of every group of eight or fewer, cut at the median along the longer side,
# so that such a gate leads its bank by two buffers.
set skip_nets {}
# Groups of a bank's clock pins for the leaf buffers, at most budget of them,
# which keeps the root within the kit's fanout limit too: a group that still
# spans more than the leaf span when the budget runs out stays whole.
proc leaf_groups {iterms budget} {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set fits [expr {[llength $iterms] <= $::env(CTS_CLUSTER_SIZE)}]
  if {$fits && ($width + $height <= $::leaf_span || $budget <= 1)} { return [list $iterms] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] [$iterm getId] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  set first_budget [expr {max(1, $budget / 2)}]
  set second_budget [expr {max(1, $budget - $first_budget)}]
  concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $first_budget] \
    [leaf_groups [lrange $sorted $half end] $second_budget]
}
if {[info exists ::env(CTS_GATE_LIST)] && $::env(CTS_GATE_LIST) ne ""} {
  set channel [open $::env(CTS_GATE_LIST)]
  set listed {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    dict set listed [lindex $line 0] 1
  }
  close $channel
  set leaf_span [expr {$::env(CTS_GATE_LEAF_SPAN) * [$tech getDbUnitsPerMicron]}]
  set root_master [[ord::get_db] findMaster $::env(CTS_GATE_ROOT_BUFFER)]
  set leaf_master [[ord::get_db] findMaster $::env(CTS_GATE_LEAF_BUFFER)]
  set subtrees 0
  set leaves 0
  foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
      if {![dict exists $listed [string map {\\[ [ \\] ]} [$inst getName]]]} continue
      set inst }]] {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $sinks]} continue
    foreach iterm $sinks { $iterm disconnect }
    set root [odb::dbInst_create $block $root_master clkbuf_gate_${subtrees}_root]
    set root_net [odb::dbNet_create $block [$output getName]_root]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $output
    [$root findITerm X] connect $root_net
    lassign [$gate getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    lappend skip_nets [$output getName] [$root_net getName]
    set groups [leaf_groups $sinks $::env(CTS_CLUSTER_SIZE)]
    if {[llength $groups] == 1} {
      foreach iterm $sinks { $iterm connect $root_net }
    } else {
      set part 0
      foreach group $groups {
        set leaf [odb::dbInst_create $block $leaf_master clkbuf_gate_${subtrees}_leaf$part]
        set leaf_net [odb::dbNet_create $block [$output getName]_leaf$part]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm X] connect $leaf_net
        set gx 0
        set gy 0
        foreach iterm $group {
          $iterm connect $leaf_net
          lassign [$iterm getAvgXY] found ix iy
          incr gx $ix
          incr gy $iy
        }
        $leaf setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
        $leaf setPlacementStatus PLACED
        lappend skip_nets [$leaf_net getName]
        incr leaves
        incr part
      }
    }
    incr subtrees
  }
  if {[llength $skip_nets]} { set_cts_config -skip_nets $skip_nets }
  if {$subtrees != [dict size $listed]} { fail "[dict size $listed] gates listed, $subtrees found with a bank" }
  puts "gate subtrees built ahead of the tree: $subtrees with $leaves leaf buffers"
}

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
