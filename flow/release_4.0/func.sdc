# ODC functional mode, release 4.0 (125 MHz speed grade): core and AXI clocks
# from their ports, TAP on tck

# clocks
set clk_period 8.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set aclk_period 16.0
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 0.5 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Functional mode: the clock muxes in u_clkrst pass clk and aclk, the reset
# synchronizer drives the core reset and scan shift is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl

# pixel in and out
set outside [at_mean_arrival clk]
set pixel_in [get_ports {pix_in_valid pix_in_sof pix_in_sol pix_in_data[*]}]
set_input_delay {*}$outside -max 4.3 $pixel_in
set_input_delay {*}$outside -min 0.0 $pixel_in
set pixel_out [get_ports {pix_out_valid pix_out_sof pix_out_sol pix_out_data[*]}]
set_output_delay {*}$outside -max 3.4 $pixel_out
set_output_delay {*}$outside -min 0.0 $pixel_out

# memory write and read
set memory_in [get_ports {mem_wr_ready mem_rd_req_ready mem_rd_valid mem_rd_data[*]}]
set_input_delay {*}$outside -max 3.8 $memory_in
set_input_delay {*}$outside -min 0.0 $memory_in
set memory_out [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_rd_req_valid mem_rd_req_addr[*] mem_rd_ready}]
set_output_delay {*}$outside -max 3.8 $memory_out
set_output_delay {*}$outside -min 0.0 $memory_out

# Scan ports carry no data in this mode, but the last flip-flop of each chain
# still drives scan_out, so they are timed against clk, the root of most chains.
set test_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite
set outside [at_mean_arrival aclk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set_input_delay {*}$outside -max 6.8 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*]
  s_axi_rresp[*] irq}]
set_output_delay {*}$outside -max 6.8 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# TAP
set outside [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Crossings between tck and the core clocks. The sources are unrelated and every
# such path ends in an odc_sync stage, so it is held to one core period, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk aclk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_false_path -hold -from [get_clocks {clk aclk}] -to [get_clocks tck]

# Resets. rst_n only feeds the first stage of the core reset synchronizer,
# trst_n clears the TAP, and aresetn clears ten registers of the AXI slave
# (aresetn_q, state, the channel flags and the handshake registers), which
# it reaches through no other path. The specification gives them no budget,
# so each is held to one core period from the edge of its clock, which bounds
# the recovery of the clears. aresetn is released synchronously and counts
# from the mean aclk arrival at the registers, as the other AXI inputs do, and
# removal and hold are timed from every reset port but for the three cases
# below, each with its reason.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay {*}[at_mean_arrival aclk] 0.0 [get_ports aresetn]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n aresetn trst_n}]

# rst_n comes from the chip's reset, which is asynchronous to clk: its first
# synchronizer stage may go metastable by design and the second resolves it,
# so a hold race at that stage only moves the reset by one cycle.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_clkrst/u_rst_sync/stage0*/D}]

# trst_n is the TAP's asynchronous reset (IEEE 1149.1) and reaches only the
# clears of the TAP's registers on tck. It is released with TMS high, where
# the controller stays in Test-Logic-Reset and the instruction and data
# registers keep their reset values, so a register that leaves its clear one
# tck edge early or late loads the same; the status synchronizer's stages
# sample a level that they resynchronize in any case.
set_false_path -hold -from [get_ports trst_n]

# No removal check at the clears of the slave's registers other than
# aresetn_q. At the aclk edge where a clear from aresetn is released,
# aresetn_q still holds the slave in reset through bus_up, so those
# registers load their reset values on either side of that edge. The resets
# run checks it at the ports with the valids held high across the release.
# Removal at aresetn_q's own clear is timed, since it decides the edge at
# which the slave leaves reset.
set_false_path -hold -from [get_ports aresetn] -to [get_pins {u_regs/u_axi/write_ready_q*/RESET_B
  u_regs/u_axi/read_ready_q*/RESET_B u_regs/u_axi/bvalid$*/RESET_B u_regs/u_axi/rvalid$*/RESET_B
  u_regs/u_axi/state*/RESET_B u_regs/u_axi/aw_full$*/RESET_B u_regs/u_axi/w_full$*/RESET_B
  u_regs/u_axi/ar_full$*/RESET_B}]

# As aresetn falls, the ten cleared registers change at any phase of aclk.
# The other registers read them only through single flip-flops, each taking
# the state before or after the fall, or are banks read only after a whole
# load (specification, section Reset distribution; make check-cleared-reach).
# No exception here names those flip-flops or banks.
