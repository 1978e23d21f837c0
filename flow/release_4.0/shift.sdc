# ODC scan test mode of the 125 MHz grade: release 3.0's, with trst_n timed as in func
source flow/sdc/shift.sdc

# trst_n is the TAP's asynchronous reset (IEEE 1149.1) and reaches only the
# clears of the TAP's registers. As in the functional constraints it counts
# from the tck edge and is held to one core period, which bounds the clears'
# recovery, and their removal is not timed: trst_n is released with TMS high,
# where the controller stays in Test-Logic-Reset and the instruction and data
# registers keep their reset values, so a register that leaves its clear one
# tck edge early or late loads the same.
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
