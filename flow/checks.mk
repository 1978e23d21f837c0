# The project's own checks, beside the sign-off command

include tools/checks.mk

OWN_CHECKS := check-scan-shift check-reset-x check-utilization
.PHONY: $(OWN_CHECKS) check-scan-shift-faults check-reset-x-faults check-utilization-faults
CHECKS := build/checks
CHECK_THREADS := 2

# inputs: the stitched netlist until the routed one exists
SCAN_NETLIST ?= build/$(DESIGN)/3_2_scan_stitch.v
RESET_NETLIST ?= $(SCAN_NETLIST)
UTILIZATION_DEF ?= build/$(DESIGN)/3_3_detail_place.def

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

# standard cells plus macros over the core, within 2 points of the target
UTILIZATION_BAND := 2
run_utilization = DEF=$(1) TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_BAND=$(UTILIZATION_BAND) \
  openroad -exit -no_splash flow/checks/utilization/utilization.tcl
check-utilization:
	@mkdir -p $(CHECKS)/utilization
	$(call run_utilization,$(UTILIZATION_DEF)) > $(CHECKS)/utilization/utilization.log 2>&1 \
	  || { tail -1 $(CHECKS)/utilization/utilization.log; exit 1; }
	@tail -2 $(CHECKS)/utilization/utilization.log
check-utilization-faults:
	@mkdir -p $(CHECKS)/utilization_faults
	@for case in crowded sparse; do \
	  if $(call run_utilization,tests/cases/checks/utilization/$$case.def) > $(CHECKS)/utilization_faults/$$case.log 2>&1; then \
	    echo "$$case: not caught"; exit 1; \
	  fi; \
	  echo "$$case: failed as it should: $$(tail -1 $(CHECKS)/utilization_faults/$$case.log)"; \
	done
