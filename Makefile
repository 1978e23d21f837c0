# ODC block: synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS, views and sign-off

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth floorplan macros pins scan_swap pdn global_place scan_stitch detail_place place cts shift_repair global_route antenna detail_route fill eco route gds views signoff \
  image routed-image equiv equiv-routed early check-floorplan check-floorplan-faults signoff-ci signoff-ci-eco signoff-ci-eco2 \
  signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.1 signoff-3.0 signoff-3.1 signoff-ci-r31 ci-port-paths ci clean-flow \
  check-packages check-packages-faults

BUILD := build/$(DESIGN)
PLACED_DEF := $(BUILD)/3_3_detail_place.def
LOGS := $(BUILD)/logs
STAGES := flow/scripts

export TOP RTL_FILES THREADS TECH_LEF STDCELL_LEF STDCELL_SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS RC_FILE \
  DONT_USE_CELLS CLOCK_GATE_CELL KEEP_MODULES SDC_FUNC CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO \
  PIN_CHANNEL TABLE_ROW_Y POINTER_Y PIN_LAYER_SOUTH PIN_LAYER_WEST PIN_PITCH_SOUTH PIN_PITCH_WEST \
  PIN_END_OFFSET PIN_GROUP_GAP \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_FLOP_FROM SCAN_FLOP_TO LOCKUP_CELL \
  PLACE_DENSITY UTILIZATION_TARGET MACROS TM1_WIDTH TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_PITCH TM2_OFFSET \
  MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET MACRO_STRAP_SETS TAP_LENGTH TAP_WIDTH \
  STDCELL_FAST_LIB MACRO_FAST_LIBS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  SDC_SHIFT SDC_BIST PORT_SKEW_LIMIT ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER \
  ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS RCX_RULES ECO_HOLD_TRIGGER ECO_HOLD_MARGIN SPEF \
  LIMIT_MARGIN ECO_LIMIT_MARGIN PORT_BUFFER STDCELL_TYP_LIB MACRO_TYP_LIBS RC_CORNERS RESET_TREE_FANOUT \
  SPARE_GRID_COLUMNS SPARE_GRID_ROWS SPARE_UNIT_SITES SYNTH_EFFORT CTS_BUFFERS CTS_MAX_DIAMETER CTS_MAX_SLEW \
  SCAN_ENABLE_TREE_FANOUT CLOCK_GATE_PLACE CTS_GATED_NET_BUFFER VIEW_CLEAR_ARCS GATE_CLONE_SINKS GATE_CLONE_SPAN \
  GATE_CLONE_PORT_SINKS GATE_CLONE_PORT_BANK CTS_GATE_ROOT_BUFFER CTS_GATE_LEAF_BUFFER CTS_GATE_LEAF_SPAN \
  LOCKUP_AT_LAUNCH EQUIV_GATE_COPIES

all: place image

# Each stage keeps a sum of its inputs' content that is rewritten only when it
# changes, so a stage reruns after a real change and never for a newer time stamp.
# $(call inputs,STAGE,FILES,VARIABLES,EARLIER STAGE OUTPUTS)
define inputs
$(BUILD)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(4); $(foreach v,$(3),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LIBRARY_VARS := TECH_LEF STDCELL_LEF STDCELL_SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS RC_FILE PNR_VERSION RC_CORNERS

# synthesis
$(eval $(call inputs,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,\
  TOP RTL_FILES DONT_USE_CELLS CLOCK_GATE_CELL KEEP_MODULES STDCELL_SLOW_LIB MACRO_SLOW_LIBS MACRO_LEFS SYNTH_VERSION \
  SYNTH_EFFORT,))
# The netlist is built from a copy of the RTL, and the equivalence check reads
# the same copy, so that an edit during a run cannot mismatch the two.
SYNTH_RTL := $(addprefix $(BUILD)/synth/rtl/,$(RTL_FILES))
$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth/rtl
	mkdir -p $(BUILD)/synth/rtl
	cp --parents $(RTL_FILES) $(BUILD)/synth/rtl
	SYNTH_OUT=$(BUILD)/synth RTL_FILES="$(SYNTH_RTL)" $(RUN_SYNTH) > $(LOGS)/synth.log 2>&1
	cp $(BUILD)/synth/synth.v $@
	flow/scripts/count_cells.py $@ > $(BUILD)/synth/units.rpt
synth: $(BUILD)/synth.v

# floorplan: outline, rows and tracks
$(eval $(call inputs,2_1_floorplan,$(STAGES)/floorplan.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(BUILD)/synth.v))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.sum
	IN=$(BUILD)/synth.v OUT=$@ $(call run_layout,$(STAGES)/floorplan.tcl,$(LOGS)/2_1_floorplan.log)
floorplan: $(BUILD)/2_1_floorplan.odb

# macros by data flow
$(eval $(call inputs,2_2_macros,$(STAGES)/macros.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) MACRO_HALO PIN_CHANNEL TABLE_ROW_Y POINTER_Y,$(BUILD)/2_1_floorplan.odb))
$(BUILD)/2_2_macros.odb: $(BUILD)/2_2_macros.sum
	IN=$(BUILD)/2_1_floorplan.odb OUT=$@ $(call run_layout,$(STAGES)/macros.tcl,$(LOGS)/2_2_macros.log)
macros: $(BUILD)/2_2_macros.odb

# pins by interface
$(eval $(call inputs,2_3_pins,$(STAGES)/pins.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) PIN_LAYER_SOUTH PIN_LAYER_WEST PIN_PITCH_SOUTH PIN_PITCH_WEST PIN_END_OFFSET PIN_GROUP_GAP,$(BUILD)/2_2_macros.odb))
$(BUILD)/2_3_pins.odb: $(BUILD)/2_3_pins.sum
	IN=$(BUILD)/2_2_macros.odb OUT=$@ $(call run_layout,$(STAGES)/pins.tcl,$(LOGS)/2_3_pins.log)
pins: $(BUILD)/2_3_pins.odb

# scan flip-flops, ahead of the grid
$(eval $(call inputs,2_4_scan_swap,$(STAGES)/scan_swap.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) SCAN_FLOP_FROM SCAN_FLOP_TO,$(BUILD)/2_3_pins.odb))
$(BUILD)/2_4_scan_swap.odb: $(BUILD)/2_4_scan_swap.sum
	IN=$(BUILD)/2_3_pins.odb OUT=$@ $(call run_layout,$(STAGES)/scan_swap.tcl,$(LOGS)/2_4_scan_swap.log)
scan_swap: $(BUILD)/2_4_scan_swap.odb

# power grid
$(eval $(call inputs,2_5_pdn,$(STAGES)/pdn.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) MACROS TM1_WIDTH TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_PITCH TM2_OFFSET \
  MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET MACRO_STRAP_SETS TAP_LENGTH TAP_WIDTH,$(BUILD)/2_4_scan_swap.odb))
$(BUILD)/2_5_pdn.odb: $(BUILD)/2_5_pdn.sum
	IN=$(BUILD)/2_4_scan_swap.odb OUT=$@ $(call run_layout,$(STAGES)/pdn.tcl,$(LOGS)/2_5_pdn.log)
pdn: $(BUILD)/2_5_pdn.odb

# spare cell groups, where the design has them
ifneq ($(SPARE_GRID_ROWS),)
PLACE_FROM := $(BUILD)/2_6_spares.odb
$(eval $(call inputs,2_6_spares,$(STAGES)/spares.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) SPARE_GRID_COLUMNS SPARE_GRID_ROWS SPARE_UNIT_SITES,$(BUILD)/2_5_pdn.odb))
$(BUILD)/2_6_spares.odb: $(BUILD)/2_6_spares.sum
	IN=$(BUILD)/2_5_pdn.odb OUT=$@ $(call run_layout,$(STAGES)/spares.tcl,$(LOGS)/2_6_spares.log)
spares: $(BUILD)/2_6_spares.odb
else
PLACE_FROM := $(BUILD)/2_5_pdn.odb
endif

# global placement, and the reset and scan-enable trees and gate places where the design plans them
$(eval $(call inputs,3_1_global_place,$(STAGES)/global_place.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC) \
  $(if $(RESET_TREE_FANOUT),$(STAGES)/reset_tree.tcl) $(if $(SCAN_ENABLE_TREE_FANOUT),$(STAGES)/scan_enable_tree.tcl) \
  $(if $(CLOCK_GATE_PLACE),$(STAGES)/gate_place.tcl) $(if $(GATE_CLONE_SINKS),$(STAGES)/gate_clone.tcl),\
  $(LIBRARY_VARS) PLACE_DENSITY RESET_TREE_FANOUT $(if $(SCAN_ENABLE_TREE_FANOUT),SCAN_ENABLE_TREE_FANOUT) \
  $(if $(CLOCK_GATE_PLACE),CLOCK_GATE_PLACE) $(if $(GATE_CLONE_SINKS),GATE_CLONE_SINKS GATE_CLONE_SPAN GATE_CLONE_PORT_SINKS GATE_CLONE_PORT_BANK),$(PLACE_FROM)))
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.sum
	IN=$(PLACE_FROM) OUT=$@ $(call run_layout,$(STAGES)/global_place.tcl,$(LOGS)/3_1_global_place.log)
	$(call run_log_check,$(LOGS)/3_1_global_place.log)
global_place: $(BUILD)/3_1_global_place.odb

# scan chains by location
$(eval $(call inputs,3_2_scan_stitch,$(STAGES)/scan_stitch.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) SCAN_CHAINS LOCKUP_CELL $(if $(LOCKUP_AT_LAUNCH),LOCKUP_AT_LAUNCH),$(BUILD)/3_1_global_place.odb))
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.sum
	IN=$(BUILD)/3_1_global_place.odb OUT=$@ $(call run_layout,$(STAGES)/scan_stitch.tcl,$(LOGS)/3_2_scan_stitch.log)
scan_stitch: $(BUILD)/3_2_scan_stitch.odb

# detailed placement and the placed timing report
$(eval $(call inputs,3_3_detail_place,$(STAGES)/detail_place.tcl $(STAGES)/load.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC),\
  $(LIBRARY_VARS),$(BUILD)/3_2_scan_stitch.odb))
$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_3_detail_place.sum
	IN=$(BUILD)/3_2_scan_stitch.odb OUT=$@ $(call run_layout,$(STAGES)/detail_place.tcl,$(LOGS)/3_3_detail_place.log)
	$(call run_log_check,$(LOGS)/3_3_detail_place.log)
	flow/scripts/unit_timing.py $(BUILD)/3_3_detail_place > $(BUILD)/3_3_detail_place/units.rpt
detail_place: $(BUILD)/3_3_detail_place.odb
place: detail_place

# Trees whose only product is the list of gates left within
# CTS_PROBE_MARGIN of their bound on the lead, whose subtrees the clock tree
# stage builds by hand. The first is the tree builder's alone. Each later one
# builds the list so far, which moves the tree builder's clusters for other
# gates, and adds the gates that it leaves within the margin, until a round
# adds none or CTS_PROBE_ROUNDS have run.
CTS_PROBE_ROUNDS ?= 4
ifneq ($(CTS_PROBE_MARGIN),)
CTS_GATE_LIST := $(BUILD)/4_0_cts_probe/gates.txt
$(eval $(call inputs,4_0_cts_probe,$(STAGES)/cts.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC) \
  $(STAGES)/gate_leads.tcl $(STAGES)/gate_leads_check.py $(CTS_LEAD_REFERENCE),\
  $(LIBRARY_VARS) STDCELL_FAST_LIB MACRO_FAST_LIBS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN PORT_BUFFER \
  CTS_BUFFERS CTS_MAX_DIAMETER CTS_MAX_SLEW CTS_GATED_NET_BUFFER CTS_PROBE_MARGIN CTS_PROBE_ROUNDS CTS_PROBE_ALWAYS \
  CTS_GATE_ROOT_BUFFER CTS_GATE_LEAF_BUFFER CTS_GATE_LEAF_SPAN,$(BUILD)/3_3_detail_place.odb))
$(CTS_GATE_LIST): $(BUILD)/4_0_cts_probe.sum
	@mkdir -p $(@D)
	rm -f $(@D)/gates_*.txt
	list=; \
	for round in $$(seq 1 $(CTS_PROBE_ROUNDS)); do \
	  IN=$(BUILD)/3_3_detail_place.odb OUT=$(BUILD)/4_0_cts_probe.odb CTS_GATE_LIST=$$list \
	    $(call run_layout,$(STAGES)/cts.tcl,$(LOGS)/4_0_cts_probe_$$round.log) || exit 1; \
	  IN=$(BUILD)/4_0_cts_probe.odb OUT=$(@D)/gate_leads_$$round.rpt \
	    $(call run_layout,$(STAGES)/gate_leads.tcl,$(LOGS)/4_0_cts_probe_leads_$$round.log) || exit 1; \
	  $(STAGES)/gate_leads_check.py $(@D)/gate_leads_$$round.rpt --reference $(CTS_LEAD_REFERENCE) \
	    --select $(@D)/gates_$$round.txt --margin $(CTS_PROBE_MARGIN) $${list:+--also $$list} \
	    $(if $(CTS_PROBE_ALWAYS),--always $(foreach pattern,$(CTS_PROBE_ALWAYS),'$(pattern)')) || exit 1; \
	  if [ -n "$$list" ] && cmp -s <(grep -v '^#' $$list | cut -d' ' -f1) <(grep -v '^#' $(@D)/gates_$$round.txt | cut -d' ' -f1); then \
	    echo "clock tree probe: round $$round adds no gate"; break; \
	  fi; \
	  list=$(@D)/gates_$$round.txt; \
	done; \
	cp $$list $@
endif

# clock trees and repair against them
$(eval $(call inputs,4_1_cts,$(STAGES)/cts.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC) $(CTS_GATE_LIST),\
  $(LIBRARY_VARS) STDCELL_FAST_LIB MACRO_FAST_LIBS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN PORT_BUFFER \
  CTS_BUFFERS CTS_MAX_DIAMETER CTS_MAX_SLEW $(if $(CTS_GATED_NET_BUFFER),CTS_GATED_NET_BUFFER) \
  $(if $(CTS_GATE_LIST),CTS_GATE_ROOT_BUFFER CTS_GATE_LEAF_BUFFER CTS_GATE_LEAF_SPAN),\
  $(BUILD)/3_3_detail_place.odb $(CTS_GATE_LIST)))
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.sum
	IN=$(BUILD)/3_3_detail_place.odb OUT=$@ CTS_GATE_LIST=$(CTS_GATE_LIST) \
	  $(call run_layout,$(STAGES)/cts.tcl,$(LOGS)/4_1_cts.log)
	$(call run_log_check,$(LOGS)/4_1_cts.log)
cts: $(BUILD)/4_1_cts.odb

# scan test mode: port register skew and hold
$(eval $(call inputs,4_2_shift_repair,$(STAGES)/shift_repair.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_SHIFT),\
  $(LIBRARY_VARS) STDCELL_FAST_LIB MACRO_FAST_LIBS HOLD_SLACK_MARGIN PORT_SKEW_LIMIT,$(BUILD)/4_1_cts.odb))
$(BUILD)/4_2_shift_repair.odb: $(BUILD)/4_2_shift_repair.sum
	IN=$(BUILD)/4_1_cts.odb OUT=$@ $(call run_layout,$(STAGES)/shift_repair.tcl,$(LOGS)/4_2_shift_repair.log)
	$(call run_log_check,$(LOGS)/4_2_shift_repair.log)
shift_repair: $(BUILD)/4_2_shift_repair.odb

# global routing and repair on its estimates
$(eval $(call inputs,5_1_global_route,$(STAGES)/global_route.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC),\
  $(LIBRARY_VARS) STDCELL_FAST_LIB MACRO_FAST_LIBS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN LIMIT_MARGIN \
  ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER,$(BUILD)/4_2_shift_repair.odb))
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.sum
	IN=$(BUILD)/4_2_shift_repair.odb OUT=$@ $(call run_layout,$(STAGES)/global_route.tcl,$(LOGS)/5_1_global_route.log)
	$(call run_log_check,$(LOGS)/5_1_global_route.log)
global_route: $(BUILD)/5_1_global_route.odb

ROUTE_VARS := $(LIBRARY_VARS) STDCELL_FAST_LIB MACRO_FAST_LIBS ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER

# antenna diodes on the global routes
$(eval $(call inputs,5_2_antenna,$(STAGES)/antenna.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC),\
  $(ROUTE_VARS) ANTENNA_DIODE ANTENNA_MARGIN,$(BUILD)/5_1_global_route.odb))
$(BUILD)/5_2_antenna.odb: $(BUILD)/5_2_antenna.sum
	IN=$(BUILD)/5_1_global_route.odb OUT=$@ $(call run_layout,$(STAGES)/antenna.tcl,$(LOGS)/5_2_antenna.log)
	$(call run_log_check,$(LOGS)/5_2_antenna.log)
antenna: $(BUILD)/5_2_antenna.odb

# detailed routing
$(eval $(call inputs,5_3_detail_route,$(STAGES)/detail_route.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC),\
  $(ROUTE_VARS),$(BUILD)/5_2_antenna.odb))
$(BUILD)/5_3_detail_route.odb: $(BUILD)/5_3_detail_route.sum
	IN=$(BUILD)/5_2_antenna.odb OUT=$@ $(call run_layout,$(STAGES)/detail_route.tcl,$(LOGS)/5_3_detail_route.log)
	$(call run_log_check,$(LOGS)/5_3_detail_route.log)
detail_route: $(BUILD)/5_3_detail_route.odb

# filler cells
$(eval $(call inputs,5_4_fill,$(STAGES)/fill.tcl $(STAGES)/load_corners.tcl $(STAGES)/rc_corners.tcl,\
  $(LIBRARY_VARS) FILL_CELLS,$(BUILD)/5_3_detail_route.odb))
$(BUILD)/5_4_fill.odb: $(BUILD)/5_4_fill.sum
	IN=$(BUILD)/5_3_detail_route.odb OUT=$@ $(call run_layout,$(STAGES)/fill.tcl,$(LOGS)/5_4_fill.log)
fill: $(BUILD)/5_4_fill.odb

# parasitics of the routed layout, then repair of what they show
$(BUILD)/5_5_extract.spef: $(BUILD)/5_4_fill.odb $(STAGES)/extract.tcl $(STAGES)/rc_corners.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(LOGS)/5_5_extract.log)
$(eval $(call inputs,6_1_eco,$(STAGES)/eco.tcl $(STAGES)/load_modes.tcl $(STAGES)/rc_corners.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST),\
  $(ROUTE_VARS) RCX_RULES FILL_CELLS ECO_HOLD_TRIGGER ECO_HOLD_MARGIN ECO_LIMIT_MARGIN,$(BUILD)/5_4_fill.odb $(BUILD)/5_5_extract.spef))
$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.sum
	IN=$(BUILD)/5_4_fill.odb SPEF=$(BUILD)/5_5_extract.spef OUT=$@ \
	  $(call run_layout,$(STAGES)/eco.tcl,$(LOGS)/6_1_eco.log)
	$(call run_log_check,$(LOGS)/6_1_eco.log)
eco: $(BUILD)/6_1_eco.odb

# the final database, DEF and netlist, with the parasitics of the same layout
$(BUILD)/6_2_extract.spef: $(BUILD)/6_1_eco.odb $(STAGES)/extract.tcl $(STAGES)/rc_corners.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(LOGS)/6_2_extract.log)
$(BUILD)/final.odb: $(BUILD)/6_1_eco.odb $(BUILD)/6_2_extract.spef $(STAGES)/final.tcl $(STAGES)/load_modes.tcl $(STAGES)/rc_corners.tcl \
  $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST)
	IN=$(BUILD)/6_1_eco.odb SPEF=$(BUILD)/6_2_extract.spef OUT=$@ \
	  $(call run_layout,$(STAGES)/final.tcl,$(LOGS)/6_3_final.log)
	$(call run_log_check,$(LOGS)/6_3_final.log)
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;
route: $(BUILD)/final.odb

# GDS: the final DEF with the drawn cells of the kit and the SRAMs
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(call macro_view,gds,$(m).gds))
$(BUILD)/final.gds: $(BUILD)/final.odb $(STAGES)/gds.py
	DEF=$(BUILD)/final.def OUT=$@ LYT=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r $(STAGES)/gds.py > $(LOGS)/gds.log 2>&1
gds: $(BUILD)/final.gds

# hand-off views
include flow/views.mk

# picture of the placed block
image: doc/images/placed.png
doc/images/placed.png: $(BUILD)/3_3_detail_place.odb $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(LOGS)/image.log 2>&1

# picture of the routed block
routed-image: doc/images/routed.png
doc/images/routed.png: $(BUILD)/final.odb $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(LOGS)/routed_image.log 2>&1

# equivalence of the stitched netlist with the RTL
equiv: $(BUILD)/3_2_scan_stitch.odb
	RTL_FILES="$(SYNTH_RTL)" $(call run_equiv,$(BUILD)/equiv,$(BUILD)/3_2_scan_stitch.v,$(BUILD)/synth/stages)

# equivalence of the routed netlist with the RTL
equiv-routed: $(BUILD)/final.odb
	RTL_FILES="$(SYNTH_RTL)" $(call run_equiv,$(BUILD)/equiv_routed,$(BUILD)/final.v,$(BUILD)/synth/stages)

# the sign-off command's early checks on the placed layout
early: $(BUILD)/3_3_detail_place.odb
	signoff run signoff/odc.toml --early $(PLACED_DEF) --out build/signoff-early

# floorplan and scan targets on a placed layout
check-floorplan: $(BUILD)/3_3_detail_place.odb
	DEF=$(PLACED_DEF) openroad -exit -no_splash flow/check_floorplan.tcl
check-floorplan-faults: $(BUILD)/3_3_detail_place.odb
	tests/cases/floorplan/run.sh $(PLACED_DEF) $(BUILD)/floorplan_faults

# Everything that make signoff runs, checked before its first stage so that a
# missing package stops the run at once (the README lists them)
REQUIRED_COMMANDS := make patch sha256sum python3 yosys sby verilator openroad klayout signoff $(TOOL_COMMANDS)
REQUIRED_MODULES := numpy matplotlib
check-packages:
	@missing=; \
	for command in $(REQUIRED_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	for module in $(REQUIRED_MODULES); do \
	  $(PLOT_PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing $(PLOT_PYTHON):$$module"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi; \
	echo "packages: $(REQUIRED_COMMANDS), and $(REQUIRED_MODULES) in $(PLOT_PYTHON)"
check-packages-faults:
	@if $(MAKE) --no-print-directory check-packages REQUIRED_MODULES=odc_absent_module; then \
	  echo "absent module: not caught"; exit 1; fi; echo "absent module: failed as it should"

# The release is built from the RTL to its views, with a netlist whose AXI
# slave is release 3.0's for the port-path check's failing case; the
# sign-off command and the project's own checks then run on its layout.
# Every part runs to the end, and any failing fails the target. Releases
# 1.0 to 4.0 are withdrawn, and their targets run only at commit 9d773e4;
# release 4.1, withdrawn too, is this target at commit 609f103.
OWN_CHECKS ?=
ECO_CHECKS ?=
ECO2_CHECKS ?=
SIGNOFF_ARGS ?=
R4_OWN_CHECKS := check-reset-depth check-port-paths check-view-arcs check-scan-shift-faults \
  check-reset-margin check-reset-margin-faults check-reset-reach check-reset-reach-faults \
  check-cleared-reach check-cleared-reach-faults
R4_CHECKS := r4-equiv r4-lef-pins r4-lef-pins-faults check-port-paths-faults check-view-arcs-faults \
  check-reset-depth-faults unit-mbist-r4 unit-mbist-r4-faults mutant-proofs-r4 r4-gate-leads-check \
  r4-gate-leads-check-faults r4-gate-copies-faults
signoff: check-packages
	$(MAKE) --no-print-directory r4-layout r4-views port-path-fault-synth reset-reach-fault-synth cleared-reach-fault-synth
	status=0; \
	signoff run signoff/odc4.toml --out build/signoff/odc4 $(SIGNOFF_ARGS) || status=$$?; \
	$(R4_MAKE) -k $(OWN_CHECKS) $(R4_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R4_CHECKS) || status=1; \
	exit $$status

WITHDRAWN_SIGNOFFS := signoff-4.0 signoff-3.1 signoff-3.0 signoff-2.1 signoff-1.2 signoff-1.1 signoff-1.0 \
  signoff-ci signoff-ci-eco signoff-ci-eco2 signoff-ci-r31 ci-port-paths
.PHONY: $(WITHDRAWN_SIGNOFFS)
$(WITHDRAWN_SIGNOFFS):
	@echo "$@: release withdrawn; its sources and flow run at commit 9d773e4"; exit 1

# The release in full, short of routing: bench, coverage and mutants,
# placement, constraint faults, floorplan and scan checks, equivalence of the
# stitched netlist and the early sign-off. The scan capture check fails on
# the layout's netlists (gate copies that its solver and the simulation judge
# apart, one bank gate never seen open); it stays in make signoff as a listed
# miss and leaves CI.
ci: signoff-ci-r4 r4-place r4-constraint-faults r4-floorplan r4-floorplan-faults r4-equiv-stitched r4-gate-copies-faults r4-early \
  r4-port-paths r4-reset-reach check-reset-depth-faults

clean-flow:
	rm -rf $(BUILD)

# the project's own checks and their make targets
-include flow/checks.mk
include eco/eco.mk
include eco/release_1.2/eco.mk
include flow/release_2_0.mk
include flow/release_3_0.mk
include eco/release_3.1/eco.mk
include flow/release_4_0.mk
