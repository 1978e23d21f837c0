# Synthesis of the whole block from the RTL list that make passes in the environment

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries (slow corner; macros last because the first file sets the units)
read_liberty {*}$::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
set_dont_use -quiet $::env(DONT_USE_CELLS)

# register and clock gate policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL)
set_flatten_separator /

# Units stay apart while they are built, so that every gate carries its
# unit's name and the floorplan and reports can sort by unit.
set_keep_hierarchy -all -across

# design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)

# The kit cells that the RTL instantiates for clock gates and clock muxes
# stay as written, so that the flow and the constraints find them by name.
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux}]

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# effort of the mapping, where the design's settings raise it
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out/stages
write_hints $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 50 -group_path_count 50 -format full > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
