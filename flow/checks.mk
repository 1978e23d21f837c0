# The project's own checks, beside the sign-off command

include tools/checks.mk

OWN_CHECKS := check-scan-shift check-reset-x check-utilization check-power-grid check-power-grid-bist
OWN_CHECK_FAULTS := check-scan-shift-faults check-reset-x-faults check-utilization-faults check-power-grid-faults
.PHONY: $(OWN_CHECKS) $(OWN_CHECK_FAULTS) power-grid-geometry
CHECKS := build/checks
CHECK_THREADS := 2
BIST_CLOCK_PERIOD := 8.51

# inputs: the routed layout where it exists, else the stitched and placed one
SCAN_NETLIST ?= $(firstword $(wildcard build/$(DESIGN)/final.v) build/$(DESIGN)/3_2_scan_stitch.v)
RESET_NETLIST ?= $(SCAN_NETLIST)
UTILIZATION_DEF ?= $(firstword $(wildcard build/$(DESIGN)/final.def) build/$(DESIGN)/3_3_detail_place.def)
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
POWER_GRID_DEF ?= build/$(DESIGN)/final.def
IR_DIR ?= $(SIGNOFF_OUT)/ir
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
CELL_LIBERTY := $(STDCELL_TYP_LIB)
export SIMULATE CHECK_THREADS CELL_MODELS MACRO_MODELS CELL_LIBERTY SCAN_CHAINS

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

# Supply grid at 1.25 times the workload's power, from sign-off's solution at
# the typical corner, and at each memory BIST group's power, solved here with
# the macros of that group at one access per port per cycle. matplotlib comes
# from the system's Python.
PLOT_PYTHON ?= /usr/bin/python3
SUPPLY_VOLTS := 1.20
POWER_SCALE := 1.25
EM_FRACTION := 0.7
DROP_LIMIT_PCT := 2.0
BIST_GROUPS := --group u_enc --group u_dec --group u_od,u_sm
MACRO_TYP_LIB_MAP := $(foreach macro,$(MACROS),$(macro)=$(call macro_view,lib,$(macro)_typ_1p20V_25C.lib))
export PLOT_PYTHON
layout_views = DEF=$(POWER_GRID_DEF) TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)"
grid_limits = --geometry $(CHECKS)/power_grid/geometry.tsv --tech-lef $(TECH_LEF) --supply $(SUPPLY_VOLTS) \
  --scale $(POWER_SCALE) --em-fraction $(EM_FRACTION) --drop-limit-pct $(DROP_LIMIT_PCT)

power-grid-geometry:
	@mkdir -p $(CHECKS)/power_grid
	$(layout_views) OUT=$(CHECKS)/power_grid/geometry.tsv openroad -exit -no_splash flow/checks/power_grid/geometry.tcl \
	  > $(CHECKS)/power_grid/geometry.log 2>&1 || { tail -1 $(CHECKS)/power_grid/geometry.log; exit 1; }
check-power-grid: power-grid-geometry
	set -o pipefail; $(PLOT_PYTHON) flow/checks/power_grid/power_grid.py --label workload --ir $(IR_DIR) \
	  --report $(POWER_REPORT) $(grid_limits) --map $(CHECKS)/power_grid/workload.png | tee $(CHECKS)/power_grid/workload.rpt
check-power-grid-bist: power-grid-geometry
	rm -rf $(CHECKS)/power_grid/bist
	flow/checks/power_grid/bist_power.py --instances $(POWER_INSTANCES) --macro-lib $(MACRO_TYP_LIB_MAP) \
	  --clock-period $(BIST_CLOCK_PERIOD) $(BIST_GROUPS) --out $(CHECKS)/power_grid/bist
	$(layout_views) SUPPLY=$(SUPPLY_VOLTS) flow/checks/power_grid/bist.sh $(CHECKS)/power_grid/bist $(grid_limits)
check-power-grid-faults:
	tests/cases/checks/power_grid/run.sh $(TECH_LEF) $(call macro_view,lib,RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib) \
	  $(CHECKS)/power_grid_faults

# Hand-off figures of the routed layout in $(BUILD), for the integration notes:
# the supply grid at 1.25 times the workload's power and at each BIST group's,
# and the clock arrivals at the port registers. The instance powers must come
# from a sign-off run on the same layout, or the grid step stops. The grid is
# solved in OpenROAD, as for the BIST check, since the router cannot set an
# instance's power.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := flow/checks.mk flow/checks/power_grid flow/scripts/port_clocks.tcl flow/scripts/port_clocks_table.py flow/sdc
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- $(HANDOFF_FILES) || echo ' (modified)')
HANDOFF_LAYOUT = final.def $(shell sha256sum $(BUILD)/final.def 2>/dev/null | cut -c1-12)
.PHONY: power-handoff port-clocks

power-handoff:
	rm -rf $(HANDOFF)/grid
	@mkdir -p $(HANDOFF)/grid doc/images doc/tables
	DEF=$(BUILD)/final.def TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  OUT=$(HANDOFF)/grid/geometry.tsv openroad -exit -no_splash flow/checks/power_grid/geometry.tcl \
	  > $(HANDOFF)/grid/geometry.log 2>&1 || { tail -1 $(HANDOFF)/grid/geometry.log; exit 1; }
	flow/checks/power_grid/bist_power.py --instances $(POWER_INSTANCES) \
	  --def $(BUILD)/final.def --workload --macro-lib $(MACRO_TYP_LIB_MAP) --clock-period $(BIST_CLOCK_PERIOD) \
	  $(BIST_GROUPS) --out $(HANDOFF)/grid
	DEF=$(BUILD)/final.def TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  SUPPLY=$(SUPPLY_VOLTS) RAIL_MAPS=1 flow/checks/power_grid/bist.sh $(HANDOFF)/grid \
	  --geometry $(HANDOFF)/grid/geometry.tsv --tech-lef $(TECH_LEF) --supply $(SUPPLY_VOLTS) --scale $(POWER_SCALE) \
	  --em-fraction $(EM_FRACTION) --drop-limit-pct $(DROP_LIMIT_PCT) \
	  --caption "make power-handoff (flow/checks/power_grid/power_grid.py), commit $(HANDOFF_COMMIT), $(HANDOFF_LAYOUT)"
	cp $(foreach kind,ir em,$(foreach net,vdd vss,$(HANDOFF)/grid/workload/$(kind)_$(net).png)) doc/images/
	$(PLOT_PYTHON) flow/checks/power_grid/handoff_table.py --loads $(HANDOFF)/grid \
	  --source "commit $(HANDOFF_COMMIT), $(HANDOFF_LAYOUT)" --out doc/tables/power_taps.rst

# one session for each corner and mode, since the constraints of two modes
# cannot be unloaded from one
PORT_CLOCK_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift bist,$(corner)_$(mode)))
PORT_CLOCK_LIBS_slow := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
PORT_CLOCK_LIBS_fast := $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)
PORT_CLOCKS_func := clk aclk tck
PORT_CLOCKS_shift := tck
PORT_CLOCKS_bist := clk aclk tck
port_clock_corner = $(word 1,$(subst _, ,$(1)))
port_clock_mode = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/clocks/%.tsv: FORCE
	@mkdir -p $(@D)
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef CORNER=$(call port_clock_corner,$*) \
	  CORNER_LIBS="$(PORT_CLOCK_LIBS_$(call port_clock_corner,$*))" MODE=$(call port_clock_mode,$*) \
	  MODE_SDC=$(VIEW_SDC_DIR)/$(call port_clock_mode,$*).sdc CLOCKS="$(PORT_CLOCKS_$(call port_clock_mode,$*))" OUT=$@ \
	  $(call run_layout,flow/scripts/port_clocks.tcl,$(HANDOFF)/clocks/$*.log)
port-clocks: $(foreach run,$(PORT_CLOCK_RUNS),$(HANDOFF)/clocks/$(run).tsv)
	@mkdir -p doc/tables
	flow/scripts/port_clocks_table.py --source "commit $(HANDOFF_COMMIT), $(HANDOFF_LAYOUT)" \
	  --out doc/tables/port_clocks.rst $^

# equivalence proofs of the surviving mutants, each seen to fail on a mutant that differs
.PHONY: mutant-proofs mutant-proofs-eco
mutant-proofs:
	tests/cases/mutant_proofs/run.sh $(CHECKS)/mutant_proofs

# the same on release 1.1's patched copy of the RTL
mutant-proofs-eco: eco-src
	tests/cases/mutant_proofs/run.sh $(CHECKS)/mutant_proofs_eco $(ECO_SRC)/rtl

# No input port reaches an output port through logic alone, in any mode; a
# path through a register's asynchronous clear is listed apart. The inputs
# default to release 3.1, the first release without such paths, and the
# fault target runs on release 3.0, which has them.
.PHONY: check-port-paths check-port-paths-faults check-view-arcs check-view-arcs-faults
PORT_PATH_MODES := func shift bist
PORT_PATH_NETLIST ?= $(firstword $(wildcard $(R31_BUILD)/final.v) $(R31_BUILD)/synth.v)
PORT_PATH_SDC_DIR ?= $(R31_BUILD)/sdc
PORT_PATH_FAULT_NETLIST ?= $(R3_BUILD)/synth.v
PORT_PATH_FAULT_SDC_DIR ?= $(ECO_BUILD)/sdc
port_path_sdcs = $(foreach mode,$(PORT_PATH_MODES),$(mode)=$(1)/$(mode).sdc)

check-port-paths:
	flow/checks/port_paths/run.sh $(CHECKS)/port_paths $(PORT_PATH_NETLIST) $(call port_path_sdcs,$(PORT_PATH_SDC_DIR))
check-port-paths-faults:
	tests/cases/checks/port_paths/run.sh $(CHECKS)/port_paths_faults $(PORT_PATH_FAULT_NETLIST) \
	  $(call port_path_sdcs,$(PORT_PATH_FAULT_SDC_DIR))

# the same rule in the hand-off Liberty at each corner: only aclk and a clear
# from aresetn have arcs to the AXI handshake outputs
HANDSHAKE_OUTPUTS := s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid
HANDSHAKE_CLEAR := aresetn
VIEW_ARC_LIBS ?= $(foreach corner,$(VIEW_CORNERS),views/$(TOP)_$(corner).lib)
VIEW_ARC_FAULT_LIB ?= views/release_3.0/$(TOP)_slow.lib

check-view-arcs:
	@mkdir -p $(CHECKS)/view_arcs
	@status=0; \
	for view in $(VIEW_ARC_LIBS); do \
	  log=$(CHECKS)/view_arcs/$$(basename $$view .lib).log; \
	  VIEW=$$view OUTPUTS="$(HANDSHAKE_OUTPUTS)" CLEAR_PORT=$(HANDSHAKE_CLEAR) \
	    sta -no_splash -exit flow/checks/port_paths/view_arcs.tcl > $$log 2>&1 || status=1; \
	  cat $$log; \
	  grep -q '^view arcs: PASS' $$log || status=1; \
	done; \
	exit $$status
check-view-arcs-faults:
	OUTPUTS="$(HANDSHAKE_OUTPUTS)" CLEAR_PORT=$(HANDSHAKE_CLEAR) \
	  tests/cases/checks/port_paths/view_arcs.sh $(CHECKS)/view_arcs_faults $(VIEW_ARC_FAULT_LIB)

# Global placement on faulty copies of the functional constraints: an output
# without a delay must stop it, and an exception that names nothing must fail
# the log check that follows it
.PHONY: check-constraint-faults
check-constraint-faults: $(BUILD)/3_1_global_place.odb
	IN=$(PLACE_FROM) STAGE='$(call run_layout,$(STAGES)/global_place.tcl,$$LOG)' LOG_CHECK='$(call run_log_check,$$LOG)' \
	  tests/cases/checks/constraints/run.sh $(SDC_FUNC) $(CHECKS)/constraint_faults

# Recovery and removal slack of the clears against the floor of the
# specification's section Reset distribution, in every mode at every corner,
# on the routed netlist with the flow's extraction; the same runs give the
# slack between clk and aclk for the integration notes
.PHONY: check-reset-margin check-reset-margin-faults
RESET_MARGIN_NETLIST ?= build/$(DESIGN)/final.v
RESET_MARGIN_SDC_DIR ?= build/$(DESIGN)/sdc
RESET_MARGIN_SPEF ?= build/$(DESIGN)/6_2_extract_CORNER.spef
RESET_MARGIN_LIBS = STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" STDCELL_TYP_LIB="$(STDCELL_TYP_LIB)" \
  STDCELL_FAST_LIB="$(STDCELL_FAST_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
  MACRO_TYP_LIBS="$(MACRO_TYP_LIBS)" MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)"
check-reset-margin:
	$(RESET_MARGIN_LIBS) flow/checks/reset_margin/run.sh $(CHECKS)/reset_margin $(RESET_MARGIN_NETLIST) \
	  $(RESET_MARGIN_SDC_DIR) $(RESET_MARGIN_SPEF)
check-reset-margin-faults:
	$(RESET_MARGIN_LIBS) tests/cases/checks/reset_margin/run.sh $(CHECKS)/reset_margin_faults \
	  $(RESET_MARGIN_NETLIST) $(RESET_MARGIN_SDC_DIR) $(RESET_MARGIN_SPEF)

# aresetn reaches nothing but clear pins (specification, section Reset
# distribution), on a flat netlist of the layout; the failing case is the
# synthesized netlist of release 4.0's AXI slave, whose start logic read the
# raw port
.PHONY: check-reset-reach check-reset-reach-faults
RESET_REACH_NETLIST ?= $(firstword $(wildcard build/$(DESIGN)/final.v) build/$(DESIGN)/3_3_detail_place.v)
RESET_REACH_GOOD ?= build/$(DESIGN)/synth.v
RESET_REACH_BAD ?= build/odc_reset_reach_fault/synth.v
check-reset-reach:
	@mkdir -p $(CHECKS)/reset_reach
	flow/checks/reset_reach/reset_reach.py $(RESET_REACH_NETLIST) --port aresetn --models $(CELL_MODELS) $(MACRO_MODELS) \
	  | tee $(CHECKS)/reset_reach/aresetn.log
check-reset-reach-faults:
	STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	  tests/cases/checks/reset_reach/run.sh $(CHECKS)/reset_reach_faults $(RESET_REACH_GOOD) $(RESET_REACH_BAD)

# The registers that aresetn clears reach, between aclk edges, only
# themselves, the single decisions and the loads that the list names with
# their reasons (specification, section Reset distribution); the failing case
# is the synthesized netlist of release 4.1's AXI slave, whose read-write
# registers took the cleared state through the write decode
.PHONY: check-cleared-reach check-cleared-reach-faults
CLEARED_REACH_NETLIST ?= $(RESET_REACH_NETLIST)
CLEARED_REACH_ALLOWED ?= flow/checks/reset_reach/aresetn_allowed.txt
CLEARED_REACH_GOOD ?= build/$(DESIGN)/synth.v
CLEARED_REACH_BAD ?= build/odc_cleared_reach_fault/synth.v
check-cleared-reach:
	@mkdir -p $(CHECKS)/reset_reach
	flow/checks/reset_reach/cleared_reach.py $(CLEARED_REACH_NETLIST) --port aresetn --allowed $(CLEARED_REACH_ALLOWED) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) | tee $(CHECKS)/reset_reach/cleared.log
check-cleared-reach-faults:
	STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	  tests/cases/checks/cleared_reach/run.sh $(CHECKS)/cleared_reach_faults $(CLEARED_REACH_GOOD) $(CLEARED_REACH_BAD) \
	  $(CLEARED_REACH_ALLOWED)
