create_clock -name clk -period 50 [get_ports clk]
set_case_analysis 1 [get_ports scan_mode]
