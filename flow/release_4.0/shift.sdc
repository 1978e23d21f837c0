# ODC scan test mode of the 125 MHz grade: release 3.0's, and trst_n's clears untimed for removal
source flow/sdc/shift.sdc

# trst_n is the TAP's asynchronous reset (IEEE 1149.1) and reaches only the
# clears of the TAP's registers. It is released with TMS high, where the
# controller stays in Test-Logic-Reset and the instruction and data registers
# keep their reset values, so a register that leaves its clear one tck edge
# early or late loads the same. The functional constraints make the same
# exception.
set_false_path -hold -from [get_ports trst_n]
