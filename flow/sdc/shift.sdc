# ODC scan test mode: every register on tck through the clock muxes, shift and capture

# clock
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test mode: the clock muxes in u_clkrst select tck for the clk and aclk roots
# and the core resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so this one mode times the shift paths and the
# functional capture cycle on tck as well. Capture has no port budgets of its
# own, so it cannot be a mode apart.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl

# every port against tck
set outside [at_mean_arrival tck]
set test_budget [expr {0.4 * $tck_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $test_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $test_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
