# The 125 MHz grade (core clock 8.0 ns, AXI clock 16.0 ns), laid out in
# release 2.0's outline, pins, macros, grid and spare groups: release 4.2,
# which builds from rtl3/ as it stands (releases 4.1 and 4.0, withdrawn, built
# with this flow at commits 609f103 and 9d773e4)

R4_DESIGN := odc4
R4_BUILD := build/$(R4_DESIGN)
R4_DIR := flow/release_4.0
R4_LEAD_REFERENCE := $(R4_DIR)/gate_leads_release_3_0.txt
R4_RTL_FILES := $(R3_RTL_FILES)
# Banks of more than 48 clock pins or wider than 500 um get cloned gates, so
# that the tree builder can give each a shallow subtree (specification,
# section Release 4.0). Smaller parts leave more gates, whose clock pins and
# tree leaves switch every cycle: parts of 32 and 300 um took 62.6 mW.
R4_GATE_CLONE_SINKS ?= 48
R4_GATE_CLONE_SPAN ?= 500

# Gates with enables from input ports and banks of 48 registers or fewer get
# a copy for every 8 registers, so that their leads stay at or under release
# 3.0's (design review, DR-36)
R4_GATE_CLONE_PORT_SINKS ?= 8
R4_GATE_CLONE_PORT_BANK ?= 48

# A first tree finds the gates that it leaves within 0.05 ns of their bound
# on the lead, and the clock tree stage builds those subtrees ahead of the
# tree builder: a root buffer beside the gate and leaves of eight clock pins
# or fewer within 150 um, of strong cells since routing adds about 0.05 ns.
# Scan lockup latches sit by the flip-flop whose clock they take, inside its
# subtree.
R4_CTS_PROBE_MARGIN ?= 0.05

# The tables' read-data gates sit by their macros, where routing added 0.1 ns
# to their leads after the probe had left them at 0.62 ns, so their subtrees
# are always built ahead. A margin of 0.08 ns for every gate met the bound
# with 43 subtrees but took 61.54 mW.
R4_CTS_PROBE_ALWAYS ?= u_od/u_table_?/u_gate_rdata/u_icg*
R4_CTS_GATE_ROOT_BUFFER ?= sg13g2_buf_16
R4_CTS_GATE_LEAF_BUFFER ?= sg13g2_buf_8
R4_CTS_GATE_LEAF_SPAN ?= 150

# The routed repair pads hold to 0.1 ns: with release 3.0's 0.06 ns, the
# routes of its own repair left an SRAM data input 41 ps short at the slow
# corner, where the macros' hold time follows the input slew
R4_ECO_HOLD_MARGIN ?= 0.1

R4_SDCS := $(addprefix $(R4_BUILD)/sdc/,func.sdc shift.sdc bist.sdc)

R4_MAKE = $(MAKE) --no-print-directory DESIGN=$(R4_DESIGN) RTL_FILES="$(R4_RTL_FILES)" \
  SDC_FUNC=$(R4_BUILD)/sdc/func.sdc SDC_SHIFT=$(R4_BUILD)/sdc/shift.sdc SDC_BIST=$(R4_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(R4_BUILD)/sdc CHECKS=build/checks-r4 RC_CORNERS="$(R2_RC_CORNERS)" \
  RESET_TREE_FANOUT=$(R2_RESET_TREE_FANOUT) SPARE_GRID_COLUMNS=6 SPARE_GRID_ROWS=4 \
  SPARE_UNIT_SITES="$(R2_SPARE_UNIT_SITES)" SYNTH_EFFORT=$(R2_SYNTH_EFFORT) \
  CTS_BUFFERS="$(R2_CTS_BUFFERS)" CTS_MAX_SLEW=$(R2_CTS_MAX_SLEW) \
  HOLD_SLACK_MARGIN=$(R2_HOLD_SLACK_MARGIN) ECO_HOLD_MARGIN=$(R4_ECO_HOLD_MARGIN) \
  SCAN_ENABLE_TREE_FANOUT=$(R3_SCAN_ENABLE_TREE_FANOUT) CLOCK_GATE_PLACE=$(R3_CLOCK_GATE_PLACE) \
  CTS_GATED_NET_BUFFER=$(R3_CTS_GATED_NET_BUFFER) VIEW_CLEAR_ARCS=1 \
  GATE_CLONE_SINKS=$(R4_GATE_CLONE_SINKS) GATE_CLONE_SPAN=$(R4_GATE_CLONE_SPAN) \
  GATE_CLONE_PORT_SINKS=$(R4_GATE_CLONE_PORT_SINKS) GATE_CLONE_PORT_BANK=$(R4_GATE_CLONE_PORT_BANK) \
  CTS_GATE_ROOT_BUFFER=$(R4_CTS_GATE_ROOT_BUFFER) CTS_GATE_LEAF_BUFFER=$(R4_CTS_GATE_LEAF_BUFFER) \
  CTS_GATE_LEAF_SPAN=$(R4_CTS_GATE_LEAF_SPAN) LOCKUP_AT_LAUNCH=1 \
  CTS_PROBE_MARGIN=$(R4_CTS_PROBE_MARGIN) CTS_PROBE_ALWAYS="$(R4_CTS_PROBE_ALWAYS)" CTS_LEAD_REFERENCE=$(R4_LEAD_REFERENCE) \
  EQUIV_GATE_COPIES=$(CLOCK_GATE_CELL)

.PHONY: r4-sdc r4-synth r4-place r4-cts r4-global-route r4-layout r4-views r4-views-commit
ifeq ($(DESIGN),odc)

# The constraints as the flow reads them: the func and bist files of release
# 4.0 with the BIST status bundle, and the shift file, which sources release
# 3.0's
$(R4_BUILD)/sdc/func.sdc: $(R4_DIR)/func.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
$(R4_BUILD)/sdc/bist.sdc: $(R4_DIR)/bist.sdc $(R4_DIR)/func.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $(R4_DIR)/bist.sdc $(ECO_EXTRA_SDC) > $@
$(R4_BUILD)/sdc/shift.sdc: $(R4_DIR)/shift.sdc flow/sdc/shift.sdc
	@mkdir -p $(@D)
	cp $< $@
r4-sdc: $(R4_SDCS)

r4-synth: $(R4_SDCS)
	$(R4_MAKE) synth
r4-place: r4-synth
	$(R4_MAKE) place
r4-cts: r4-synth
	$(R4_MAKE) cts
r4-global-route: r4-synth
	$(R4_MAKE) global_route
r4-layout: r4-synth
	$(R4_MAKE) $(R4_BUILD)/final.gds
r4-views: r4-layout
	$(R4_MAKE) views

# the hand-off LEF and Liberty, which sign-off holds to the layout
r4-views-commit: r4-views
	cp $(R4_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(R4_BUILD)/views/$(TOP)_$(c).lib) views/

endif

# pictures: the routed block, and its clock gates with their banks
.PHONY: r4-image
r4-image: doc/images/routed_4_2.png doc/images/gates_4_2.png
doc/images/routed_4_2.png: $(R4_BUILD)/final.def $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(R4_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(R4_BUILD)/logs/routed_image.log 2>&1
doc/images/gates_4_2.png: $(R4_BUILD)/final.def $(STAGES)/gate_image.py
	@mkdir -p $(@D)
	$(PLOT_PYTHON) $(STAGES)/gate_image.py --def $(R4_BUILD)/final.def --lef $(MACRO_LEFS) --gate-cell $(CLOCK_GATE_CELL) \
	  --title "Release 4.2" --out $@

# Lead of every clock gate over its bank and the gating checks from the
# ports (design review, DR-36): on the clock tree stage's estimates, and on the
# routed layout with its parasitics. r3-gate-leads gives release 3.0's.
.PHONY: gate-leads gate-leads-routed r4-gate-leads r4-gate-leads-routed r3-gate-leads r4-gate-leads-reference \
  r4-gate-leads-check r4-gate-leads-check-faults
gate-leads: $(BUILD)/4_1_cts.odb
	@mkdir -p $(BUILD)/4_1_cts
	IN=$(BUILD)/4_1_cts.odb OUT=$(BUILD)/4_1_cts/gate_leads.rpt \
	  $(call run_layout,$(STAGES)/gate_leads.tcl,$(LOGS)/gate_leads_cts.log)
gate-leads-routed: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/final
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef OUT=$(BUILD)/final/gate_leads.rpt \
	  $(call run_layout,$(STAGES)/gate_leads.tcl,$(LOGS)/gate_leads_routed.log)
ifeq ($(DESIGN),odc)
r4-gate-leads: r4-cts
	$(R4_MAKE) gate-leads
r4-gate-leads-routed: r4-layout
	$(R4_MAKE) gate-leads-routed
r3-gate-leads:
	$(R3_MAKE) gate-leads-routed

# Release 3.0's leads, the bound of the port-driven gates, are committed as
# its routed layout gave them, so that the check needs no layout of 3.0.
r4-gate-leads-reference: r3-gate-leads
	{ echo "# Generated by make r4-gate-leads-reference (flow/scripts/gate_leads.tcl) from release 3.0's routed layout"; \
	  cat $(R3_BUILD)/final/gate_leads.rpt; } > $(R4_LEAD_REFERENCE)

# every lead at most 0.7 ns, and the port-driven gates' at most release 3.0's;
# the check fails on release 3.0's own leads
r4-gate-leads-check: r4-gate-leads-routed
	$(STAGES)/gate_leads_check.py $(R4_BUILD)/final/gate_leads.rpt --reference $(R4_LEAD_REFERENCE) \
	  | tee $(R4_BUILD)/final/gate_leads_check.txt
r4-gate-leads-check-faults:
	@if $(STAGES)/gate_leads_check.py $(R4_LEAD_REFERENCE) --reference $(R4_LEAD_REFERENCE) > /dev/null; then \
	  echo "release 3.0's leads: not caught"; exit 1; fi; echo "release 3.0's leads: failed as they should"
endif

# Setup endpoints within a tenth of the period of failing at the slow
# corner, placed (ideal clocks) or behind the clock tree, by class of path
PATH_SLACK_LIMIT ?= 0.8
path-ends-%: $(BUILD)/%.odb $(STAGES)/path_ends.tcl $(STAGES)/path_classes.py
	@mkdir -p $(BUILD)/$*
	IN=$< OUT=$(BUILD)/$*/path_ends.txt SLACK_LIMIT=$(PATH_SLACK_LIMIT) PROPAGATED=$(if $(filter 3_%,$*),0,1) \
	  $(call run_layout,$(STAGES)/path_ends.tcl,$(LOGS)/path_ends_$*.log)
	$(STAGES)/path_classes.py $(BUILD)/$*/path_ends.txt > $(BUILD)/$*/path_classes.rst

# The trial: release 3.1's RTL synthesized and placed at 8.0 ns with release
# 3.0's flow (no cloned gates), through the clock tree, with its paths by
# class and its gates' leads
.PHONY: r4-trial
ifeq ($(DESIGN),odc)
R4_TRIAL_MAKE = $(R4_MAKE) DESIGN=odc4_trial GATE_CLONE_SINKS= GATE_CLONE_SPAN= GATE_CLONE_PORT_SINKS= GATE_CLONE_PORT_BANK= \
  CTS_GATE_ROOT_BUFFER= CTS_GATE_LEAF_BUFFER= CTS_GATE_LEAF_SPAN= LOCKUP_AT_LAUNCH= CTS_PROBE_MARGIN= \
  EQUIV_GATE_COPIES=
r4-trial: $(R4_SDCS)
	$(R4_TRIAL_MAKE) cts path-ends-3_3_detail_place path-ends-4_1_cts gate-leads
endif

# the clock network's power at the typical corner, for the estimate
.PHONY: clock-power r4-clock-power r3-clock-power
clock-power: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/final
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef OUT=$(BUILD)/final/clock_power.rpt \
	  $(call run_layout,$(STAGES)/clock_power.tcl,$(LOGS)/clock_power.log)
ifeq ($(DESIGN),odc)
r4-clock-power:
	$(R4_MAKE) clock-power
r3-clock-power:
	$(R3_MAKE) clock-power
endif

# hold buffers of the routed layout by where they lead, and by stage
.PHONY: hold-origins r4-hold-origins r3-hold-origins
hold-origins: $(BUILD)/final.odb $(STAGES)/hold_origins.py
	@mkdir -p $(BUILD)/final
	$(STAGES)/hold_origins.py $(BUILD)/final.v --stage "clock tree=$(BUILD)/4_1_cts.def" \
	  --stage "global route=$(BUILD)/5_1_global_route.def" --stage "routed repair=$(BUILD)/final.def" \
	  > $(BUILD)/final/hold_origins.rst
	cat $(BUILD)/final/hold_origins.rst
ifeq ($(DESIGN),odc)
r4-hold-origins:
	$(R4_MAKE) hold-origins
r3-hold-origins:
	$(R3_MAKE) hold-origins
endif

# --- checks and CI ---

# the folder of the RTL, for the checks that take a folder
R4_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(R4_RTL_FILES))))

# The own checks read release 4.0's layout, views and sign-off run when make
# runs as odc4: BIST at the core clock of this grade, and the port-path and
# view-arc checks on its netlist, constraints and Liberty.
ifeq ($(DESIGN),$(R4_DESIGN))
BIST_CLOCK_PERIOD := 8.0
PORT_PATH_NETLIST := $(firstword $(wildcard $(R4_BUILD)/final.v) $(R4_BUILD)/synth.v)
PORT_PATH_SDC_DIR := $(R4_BUILD)/sdc
VIEW_ARC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(R4_BUILD)/views/$(TOP)_$(corner).lib)
endif

.PHONY: signoff-ci-r4 r4-constraint-faults r4-floorplan r4-floorplan-faults r4-equiv-stitched r4-early \
  r4-scan-placed r4-port-paths r4-equiv r4-lef-pins r4-lef-pins-faults unit-mbist-r4 unit-mbist-r4-faults mutant-proofs-r4 \
  r4-gate-copies-faults
ifeq ($(DESIGN),odc)

# the bench, mutants and coverage on release 4.0's RTL
signoff-ci-r4:
	signoff run signoff/odc4.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-r4

# the placed layout: its constraint faults, floorplan and scan checks, the
# stitched netlist against the RTL, and the sign-off command's early checks
r4-constraint-faults: r4-place
	$(R4_MAKE) check-constraint-faults
r4-floorplan: r4-place
	$(R4_MAKE) check-floorplan
r4-floorplan-faults: r4-place
	$(R4_MAKE) check-floorplan-faults
r4-equiv-stitched: r4-place
	$(R4_MAKE) equiv
r4-early: r4-place
	signoff run signoff/odc4.toml --early $(R4_BUILD)/3_3_detail_place.def --out build/signoff-early-r4
	$(R4_MAKE) check-reset-depth RESET_DEPTH_NETLIST=$(R4_BUILD)/3_3_detail_place.v
r4-scan-placed: r4-place
	$(R4_MAKE) check-scan-shift SCAN_NETLIST=$(R4_BUILD)/3_3_detail_place.v

# The port paths of the latest netlist, with the failing case on a netlist
# whose AXI slave is release 3.0's, with its paths through logic
PORT_PATH_FAULT_SRC := build/port_path_fault/rtl3
PORT_PATH_FAULT_DESIGN := odc_port_path_fault
PORT_PATH_FAULT_NETLIST := build/$(PORT_PATH_FAULT_DESIGN)/synth.v
.PHONY: port-path-fault-synth
port-path-fault-synth: $(ECO_SDCS)
	rm -rf $(PORT_PATH_FAULT_SRC)
	mkdir -p $(PORT_PATH_FAULT_SRC)
	cp $(R3_RTL_FILES) $(PORT_PATH_FAULT_SRC)
	cp tests/cases/checks/port_paths/release_3_0/regs_axi.sv $(PORT_PATH_FAULT_SRC)
	$(R3_MAKE) DESIGN=$(PORT_PATH_FAULT_DESIGN) RTL_FILES="$(patsubst rtl3/%,$(PORT_PATH_FAULT_SRC)/%,$(R3_RTL_FILES))" \
	  CHECKS=build/checks-port-path-fault synth
# The netlist of release 4.0's AXI slave, whose start logic read the raw
# aresetn, for the reset reach check's failing case
RESET_REACH_FAULT_SRC := build/reset_reach_fault/rtl3
.PHONY: reset-reach-fault-synth r4-reset-reach
reset-reach-fault-synth: $(ECO_SDCS)
	rm -rf $(RESET_REACH_FAULT_SRC)
	mkdir -p $(RESET_REACH_FAULT_SRC)
	cp $(R3_RTL_FILES) $(RESET_REACH_FAULT_SRC)
	cp tests/cases/checks/reset_reach/release_4_0/regs_axi.sv $(RESET_REACH_FAULT_SRC)
	$(R3_MAKE) DESIGN=odc_reset_reach_fault RTL_FILES="$(patsubst rtl3/%,$(RESET_REACH_FAULT_SRC)/%,$(R3_RTL_FILES))" \
	  CHECKS=build/checks-reset-reach-fault synth
# The netlist of release 4.1's AXI slave, whose read-write registers took the
# cleared state through the write decode, for the cleared reach check's
# failing case
CLEARED_REACH_FAULT_SRC := build/cleared_reach_fault/rtl3
.PHONY: cleared-reach-fault-synth
cleared-reach-fault-synth: $(ECO_SDCS)
	rm -rf $(CLEARED_REACH_FAULT_SRC)
	mkdir -p $(CLEARED_REACH_FAULT_SRC)
	cp $(R3_RTL_FILES) $(CLEARED_REACH_FAULT_SRC)
	cp tests/cases/checks/cleared_reach/release_4_1/regs_axi.sv $(CLEARED_REACH_FAULT_SRC)
	$(R3_MAKE) DESIGN=odc_cleared_reach_fault RTL_FILES="$(patsubst rtl3/%,$(CLEARED_REACH_FAULT_SRC)/%,$(R3_RTL_FILES))" \
	  CHECKS=build/checks-cleared-reach-fault synth
r4-reset-reach: r4-place reset-reach-fault-synth cleared-reach-fault-synth
	$(R4_MAKE) check-reset-reach check-reset-reach-faults check-cleared-reach check-cleared-reach-faults \
	  RESET_REACH_NETLIST=$(R4_BUILD)/3_3_detail_place.v

r4-port-paths: r4-synth port-path-fault-synth
	$(R4_MAKE) check-port-paths
	$(MAKE) --no-print-directory check-port-paths-faults

# equivalence of the routed netlist with release 4.0's RTL, the gates'
# copies folded into their gates first, and the folding's bad inputs
r4-equiv:
	$(R4_MAKE) equiv-routed
r4-gate-copies-faults: r4-place
	tests/cases/checks/gate_copies/run.sh $(R4_BUILD)/3_2_scan_stitch.v $(CLOCK_GATE_CELL) build/checks-r4/gate_copies_faults

# the abstract's outline and pins, as release 2.0's
r4-lef-pins: r4-views
	$(STAGES)/lef_pins_compare.py views/release_2.0/$(TOP).lef $(R4_BUILD)/views/$(TOP).lef
r4-lef-pins-faults: r4-views
	tests/cases/checks/lef_pins/run.sh views/release_2.0/$(TOP).lef $(R4_BUILD)/views/$(TOP).lef build/checks-r4/lef_pins_faults

# Release 3.1's MBIST unit bench on release 4.0's wrappers and sequencer, and
# its failing cases on copies of them
unit-mbist-r4:
	RTL_DIR=$(CURDIR)/$(R4_RTL_DIR) OUT=$(CURDIR)/build/checks-r4/unit_mbist sh tests/unit/mbist/run.sh
	grep -qx 'TEST PASS' build/checks-r4/unit_mbist/run.log
unit-mbist-r4-faults:
	tests/cases/checks/mbist/run.sh build/checks-r4/unit_mbist_faults tests/unit/mbist/run.sh $(R4_RTL_DIR)

# the proofs of release 3.0's surviving mutants, on release 4.0's RTL
mutant-proofs-r4:
	tests/cases/mutant_proofs/release_3_0/run.sh build/checks-r4/mutant_proofs $(R4_RTL_DIR)

endif

# SRAM capture registers: clock offsets from their macros and the paths they cost
.PHONY: sram-capture r4-sram-capture
sram-capture: $(BUILD)/final.odb $(STAGES)/sram_capture.tcl
	@mkdir -p $(BUILD)/final
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef OUT=$(BUILD)/final/sram_capture.rpt \
	  $(call run_layout,$(STAGES)/sram_capture.tcl,$(LOGS)/sram_capture.log)
ifeq ($(DESIGN),odc)
r4-sram-capture:
	$(R4_MAKE) sram-capture
endif

# gating checks, latency and skew by class of clock pin, clock slew and holds
# between banks, in every mode and corner of the routed layout
.PHONY: r4-gate-timing
ifeq ($(DESIGN),odc)
r4-gate-timing: r4-layout
	$(R4_MAKE) gate-timing
endif

# the power hand-off and port clock tables, from release 4.0's sign-off run
.PHONY: r4-handoff
ifeq ($(DESIGN),odc)
r4-handoff:
	$(R4_MAKE) power-handoff port-clocks SIGNOFF_OUT=build/signoff/odc4
endif
