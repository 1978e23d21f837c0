# The project's own checks, beside the sign-off command

include tools/checks.mk

OWN_CHECKS := check-scan-shift check-reset-x
.PHONY: $(OWN_CHECKS) check-scan-shift-faults check-reset-x-faults
CHECKS := build/checks
CHECK_THREADS := 2

# inputs: the stitched netlist until the routed one exists
SCAN_NETLIST ?= build/$(DESIGN)/3_2_scan_stitch.v
RESET_NETLIST ?= $(SCAN_NETLIST)

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
export SIMULATE CHECK_THREADS CELL_MODELS MACRO_MODELS SCAN_CHAINS

# scan shift and capture through every chain
check-scan-shift:
	flow/checks/scan_shift/run.sh $(SCAN_NETLIST) $(CHECKS)/scan_shift
check-scan-shift-faults:
	tests/cases/checks/scan_shift/run.sh $(SCAN_NETLIST) $(CHECKS)/scan_shift_faults

# no control output unknown after the minimum resets
check-reset-x:
	flow/checks/reset_x/run.sh rtl $(CHECKS)/reset_x/rtl $(RTL_FILES)
	flow/checks/reset_x/run.sh netlist $(CHECKS)/reset_x/netlist $(RESET_NETLIST)
check-reset-x-faults:
	tests/cases/checks/reset_x/run.sh $(RESET_NETLIST) $(CHECKS)/reset_x_faults $(RTL_FILES)
