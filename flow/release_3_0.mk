# Release 3.0: release 1.2's function with register banks behind their own
# clock gates, laid out anew in release 2.0's outline, pins, macros and grid

R3_DESIGN := odc3
R3_BUILD := build/$(R3_DESIGN)
R3_RTL_FILES := $(patsubst rtl/%,rtl3/%,$(RTL_FILES))

# Each bank gate moves to the middle of its registers after global
# placement, and scan_en gets a planned tree of fanout 8 like the resets.
R3_SCAN_ENABLE_TREE_FANOUT := 8
R3_CLOCK_GATE_PLACE := 1
R3_CTS_GATED_NET_BUFFER := sg13g2_buf_2

R3_MAKE = $(MAKE) --no-print-directory DESIGN=$(R3_DESIGN) RTL_FILES="$(R3_RTL_FILES)" \
  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(ECO_BUILD)/sdc CHECKS=build/checks-r3 RC_CORNERS="$(R2_RC_CORNERS)" \
  RESET_TREE_FANOUT=$(R2_RESET_TREE_FANOUT) SPARE_GRID_COLUMNS=6 SPARE_GRID_ROWS=4 \
  SPARE_UNIT_SITES="$(R2_SPARE_UNIT_SITES)" SYNTH_EFFORT=$(R2_SYNTH_EFFORT) \
  CTS_BUFFERS="$(R2_CTS_BUFFERS)" CTS_MAX_SLEW=$(R2_CTS_MAX_SLEW) \
  HOLD_SLACK_MARGIN=$(R2_HOLD_SLACK_MARGIN) ECO_HOLD_MARGIN=$(R2_ECO_HOLD_MARGIN) \
  SCAN_ENABLE_TREE_FANOUT=$(R3_SCAN_ENABLE_TREE_FANOUT) CLOCK_GATE_PLACE=$(R3_CLOCK_GATE_PLACE) \
  CTS_GATED_NET_BUFFER=$(R3_CTS_GATED_NET_BUFFER)

.PHONY: r3-synth r3-place r3-global-route r3-layout r3-views r3-views-commit r3-handoff r3-equiv r3-early \
  r3-gate-equiv r3-gate-equiv-faults r3-image r3-gate-timing r3-gate-banks r3-gate-activity r3-gate-table gate-timing r3-lef-pins r3-lef-pins-faults mutant-proofs-r3
ifeq ($(DESIGN),odc)

r3-synth: $(ECO2_SRC)/.patched $(ECO_SDCS)
	$(R3_MAKE) synth
r3-place: r3-synth
	$(R3_MAKE) place
r3-global-route: r3-synth
	$(R3_MAKE) global_route
r3-layout: r3-synth
	$(R3_MAKE) $(R3_BUILD)/final.gds
r3-views: r3-layout
	$(R3_MAKE) views

# the hand-off LEF and Liberty, which sign-off holds to release 3.0's layout
r3-views-commit: r3-views
	cp $(R3_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(R3_BUILD)/views/$(TOP)_$(c).lib) views/release_3.0/

# the power hand-off and port clock tables, from release 3.0's sign-off run
r3-handoff:
	$(R3_MAKE) power-handoff port-clocks SIGNOFF_OUT=build/signoff/odc3

# equivalence of the routed netlist with release 3.0's RTL
r3-equiv:
	$(R3_MAKE) equiv-routed

# the sign-off command's early checks and the reset depth on the placed layout
r3-early: r3-place
	signoff run signoff/odc3.toml --early $(R3_BUILD)/3_3_detail_place.def --out build/signoff-early-r3
	$(R3_MAKE) check-reset-depth RESET_DEPTH_NETLIST=$(R3_BUILD)/3_3_detail_place.v

# Release 3.0's RTL against release 1.2's, register by register, each clock
# gate read as its enable and scan_en at 0
R3_EQUIV_FILES := $(patsubst rtl/%,%,$(RTL_FILES))
r3-gate-equiv: $(ECO2_SRC)/.patched
	$(GATE_EQUIV) $(R3_BUILD)/gate_equiv $(ECO2_SRC)/rtl rtl3 $(R3_EQUIV_FILES)

# the same proof on copies of release 3.0's RTL that differ where the
# gating plan could go wrong, each of which has to fail
r3-gate-equiv-faults: $(ECO2_SRC)/.patched
	GATE_EQUIV=$(GATE_EQUIV) tests/cases/checks/gate_equiv/run.sh $(R3_BUILD)/gate_equiv_faults $(ECO2_SRC)/rtl rtl3 $(R3_EQUIV_FILES)

# the abstract's outline and pins, as release 2.0's so that release 3.0
# drops into its place
r3-lef-pins: r3-views
	$(STAGES)/lef_pins_compare.py views/release_2.0/$(TOP).lef $(R3_BUILD)/views/$(TOP).lef
r3-lef-pins-faults: r3-views
	tests/cases/checks/lef_pins/run.sh views/release_2.0/$(TOP).lef $(R3_BUILD)/views/$(TOP).lef build/checks-r3/lef_pins_faults

# proofs that release 3.0's surviving mutants 16, 95 and 99 are equivalent,
# each seen to fail on a mutant that differs
mutant-proofs-r3:
	tests/cases/mutant_proofs/release_3_0/run.sh build/checks-r3/mutant_proofs rtl3

# pictures: the routed block, and its clock gates with their banks and the
# scan-enable and reset trees
r3-image: doc/images/routed_3_0.png doc/images/gates_3_0.png
doc/images/routed_3_0.png: $(R3_BUILD)/final.def $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(R3_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(R3_BUILD)/logs/routed_image.log 2>&1

doc/images/gates_3_0.png: $(R3_BUILD)/final.def $(STAGES)/gate_image.py
	@mkdir -p $(@D)
	$(PLOT_PYTHON) $(STAGES)/gate_image.py --def $(R3_BUILD)/final.def --lef $(MACRO_LEFS) --gate-cell $(CLOCK_GATE_CELL) \
	  --title "Release 3.0" --out $@

# gating checks, latency and skew of gated and free registers, clock slew and
# holds between banks, in every mode and corner of the routed layout
r3-gate-timing: r3-layout
	$(R3_MAKE) gate-timing

# The gates of the RTL with their banks, each gate's open share on the peak
# workload (the workload run's power window, in simulation of the RTL), and
# the specification's table and power estimate from them
R3_GATES := $(R3_BUILD)/gates
R3_BENCH_FILES := $(CELL_MODELS) tb/macros/tb_fault_pkg.sv $(wildcard tb/macros/RM_*.sv) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$(R3_GATES)/gates.json: $(R3_RTL_FILES) $(STAGES)/gate_banks.py
	@mkdir -p $(@D)
	$(STAGES)/gate_banks.py $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --json-out $(R3_GATES)/flat.json --out $@ $(R3_RTL_FILES)
$(R3_GATES)/activity.json: $(R3_GATES)/gates.json $(ECO2_SRC)/.patched $(STAGES)/gate_activity.py
	$(STAGES)/gate_activity.py monitor --gates $< --out $(R3_GATES)/gate_activity.sv
	{ echo "+incdir+$(ECO2_SRC)/tb"; printf '%s\n' $(R3_BENCH_FILES) $(R3_RTL_FILES) $(ECO2_SRC)/tb/odc_tb.sv \
	  $(R3_GATES)/gate_activity.sv; } > $(R3_GATES)/files.f
	$(SIMULATE) $(R3_GATES)/files.f odc_tb +test=workload > $(R3_GATES)/window.log 2>&1
	grep -q '^BENCH PASS' $(R3_GATES)/window.log
	start=$$(awk '$$2 == "power_start_ns" { print $$3 }' $(R3_GATES)/window.log); \
	end=$$(awk '$$2 == "power_end_ns" { print $$3 }' $(R3_GATES)/window.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "no power window in the workload run"; exit 1; }; \
	$(SIMULATE) $(R3_GATES)/files.f odc_tb +test=workload +activity_start_ns=$$start +activity_end_ns=$$end \
	  > $(R3_GATES)/activity.log 2>&1; \
	echo "workload power window $$start to $$end ns" > $(R3_GATES)/window.txt
	grep -q '^BENCH PASS' $(R3_GATES)/activity.log
	$(STAGES)/gate_activity.py table --gates $< --log $(R3_GATES)/activity.log --out $@
r3-gate-banks: $(R3_GATES)/gates.json
r3-gate-activity: $(R3_GATES)/activity.json
r3-gate-table: $(R3_GATES)/activity.json $(STAGES)/gate_table.py
	@mkdir -p doc/tables
	$(STAGES)/gate_table.py --gates $< --rtl rtl3 \
	  --source "simulation of the RTL on the workload run, $$(cat $(R3_GATES)/window.txt)" --out doc/tables/clock_gates.rst

endif

gate-timing: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/final
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef OUT=$(BUILD)/final/gate_timing.rpt \
	  $(call run_layout,$(STAGES)/gate_timing.tcl,$(LOGS)/gate_timing.log)
	$(STAGES)/gate_timing_table.py $(BUILD)/final/gate_timing.rpt > $(BUILD)/final/gate_timing.rst

# The MBIST unit bench of release 1.2, which release 3.0 keeps, on release
# 3.0's wrappers and sequencer, and its failing cases on copies of them
.PHONY: unit-mbist-r3 unit-mbist-r3-faults
unit-mbist-r3: $(ECO2_SRC)/.patched
	RTL_DIR=$(CURDIR)/rtl3 OUT=$(CURDIR)/build/checks-r3/unit_mbist sh $(ECO2_SRC)/tests/unit/mbist/run.sh
	grep -qx 'TEST PASS' build/checks-r3/unit_mbist/run.log
unit-mbist-r3-faults: $(ECO2_SRC)/.patched
	tests/cases/checks/mbist/run.sh build/checks-r3/unit_mbist_faults $(ECO2_SRC)/tests/unit/mbist/run.sh rtl3
