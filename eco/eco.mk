# Release 1.1: the functional ECO on release 1.0's routed database

ECO_SRC := build/eco/src

# RTL and test changes, applied in this order to a copy of the frozen sources
ECO_RTL_PATCHES := eco/rtl_region_words.patch eco/rtl_sweep.patch eco/rtl_bist_flags.patch
ECO_TEST_PATCHES := eco/bench_cases.patch eco/mbist_bench.patch
ECO_PATCHES := $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES)
ECO_COPIED := rtl tb tests/unit

.PHONY: eco-image eco-src eco-src-frozen-rtl eco-synth eco-layout eco-views eco-equiv eco-frozen-list eco-views-commit eco-handoff
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	# the unit benches read the test cases and the model from their copy's root
	ln -s $(CURDIR)/tests/cases $(ECO_SRC)/tests/cases
	ln -s $(CURDIR)/model $(ECO_SRC)/model
	touch $@

# The new tests on the frozen RTL: the patched bench and unit benches with the
# release 1.0 RTL, which must fail where a case is a defect
eco-src-frozen-rtl: build/eco/frozen_rtl/.patched
build/eco/frozen_rtl/.patched: $(ECO_TEST_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf build/eco/frozen_rtl
	mkdir -p build/eco/frozen_rtl
	cp -r --parents $(ECO_COPIED) build/eco/frozen_rtl
	for patch in $(ECO_TEST_PATCHES); do \
	  patch -d build/eco/frozen_rtl -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# The ECO is built as a design of its own, odc_eco, from the patched RTL and
# with the status bundle's bound added to the functional and BIST modes. Its
# stages from extraction on are the release's, run by a second make.
ECO_DESIGN := odc_eco
ECO_BUILD := build/$(ECO_DESIGN)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_EXTRA_SDC := eco/sdc/status_bundle.sdc
ECO_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) RTL_FILES="$(ECO_RTL_FILES)" \
  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(ECO_BUILD)/sdc CHECKS=build/checks-eco

# The released build that the ECO starts from
RELEASED := build/$(DESIGN)

ifeq ($(DESIGN),odc)

# mode constraints: the release's, and the bound of case 4 where the status crosses
$(ECO_BUILD)/sdc/func.sdc $(ECO_BUILD)/sdc/bist.sdc: $(ECO_BUILD)/sdc/%.sdc: flow/sdc/%.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
$(ECO_BUILD)/sdc/shift.sdc: flow/sdc/shift.sdc
	@mkdir -p $(@D)
	cp $< $@
ECO_SDCS := $(addprefix $(ECO_BUILD)/sdc/,func.sdc shift.sdc bist.sdc)

# synthesis of the patched RTL, with the release's script and settings
eco-synth: $(ECO_SRC)/.patched $(ECO_SDCS)
	$(ECO_MAKE) synth

# Both synthesis netlists and the released layout's netlist, flat, for the plan
ECO_JSON_LIBS := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
flatten = yosys -q -p "$(foreach lib,$(ECO_JSON_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top $(TOP); flatten -separator /; write_json $(2)"
$(ECO_BUILD)/plan/released.json: $(RELEASED)/synth.v
	@mkdir -p $(@D)
	$(call flatten,$<,$@)
$(ECO_BUILD)/plan/patched.json: eco-synth
	@mkdir -p $(@D)
	if ! cmp -s $(ECO_BUILD)/synth.v $(ECO_BUILD)/plan/patched.v; then \
	  cp $(ECO_BUILD)/synth.v $(ECO_BUILD)/plan/patched.v; $(call flatten,$(ECO_BUILD)/plan/patched.v,$@); fi
$(ECO_BUILD)/plan/layout.json: $(RELEASED)/final.v
	@mkdir -p $(@D)
	$(call flatten,$<,$@)

# The changed register pins, proved: each register, macro and output port
# input of the two netlists as a function of the registers, macro outputs and
# ports, compared by Yosys's equivalence prover in ECO_COMPARE_JOBS parts
ECO_COMPARE_JOBS := 12
$(ECO_BUILD)/plan/changed.txt: $(ECO_BUILD)/plan/released.json $(ECO_BUILD)/plan/patched.json \
  $(STAGES)/eco_compare.py $(STAGES)/eco_plan.py
	rm -rf $(ECO_BUILD)/plan/compare
	$(STAGES)/eco_compare.py --released $(ECO_BUILD)/plan/released.json --patched $(ECO_BUILD)/plan/patched.json \
	  --liberty $(STDCELL_SLOW_LIB) --work $(ECO_BUILD)/plan/compare --jobs $(ECO_COMPARE_JOBS) --out $@.new
	mv $@.new $@

# The edits: the changed pins' cones from the patched netlist
$(ECO_BUILD)/plan/edits.tcl: $(ECO_BUILD)/plan/changed.txt $(ECO_BUILD)/plan/released.json \
  $(ECO_BUILD)/plan/patched.json $(ECO_BUILD)/plan/layout.json $(RELEASED)/final.def $(STAGES)/eco_plan.py
	$(STAGES)/eco_plan.py --released $(ECO_BUILD)/plan/released.json --patched $(ECO_BUILD)/plan/patched.json \
	  --layout $(ECO_BUILD)/plan/layout.json --def $(RELEASED)/final.def --changed $(ECO_BUILD)/plan/changed.txt \
	  --edits $@.new --report $(ECO_BUILD)/plan/plan.rpt
	mv $@.new $@

# the edits on the released routed database, incremental routing, antennas and fill
$(ECO_BUILD)/7_1_functional.sum: FORCE | $(ECO_BUILD)/plan/edits.tcl $(ECO_SDCS)
	@{ sha256sum $(ECO_BUILD)/plan/edits.tcl $(ECO_SDCS) $(RELEASED)/final.odb $(RELEASED)/6_2_extract.spef \
	  $(STAGES)/eco_functional.tcl $(STAGES)/load_modes.tcl; \
	  $(foreach v,$(ROUTE_VARS) RCX_RULES FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN ECO_HOLD_MARGIN ECO_LIMIT_MARGIN,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/7_1_functional.odb: $(ECO_BUILD)/7_1_functional.sum
	@mkdir -p $(ECO_BUILD)/logs
	IN=$(RELEASED)/final.odb SPEF=$(RELEASED)/6_2_extract.spef EDITS=$(ECO_BUILD)/plan/edits.tcl OUT=$@ \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/eco_functional.tcl,$(ECO_BUILD)/logs/7_1_functional.log)
	$(call run_log_check,$(ECO_BUILD)/logs/7_1_functional.log)

# parasitics, then design-rule and timing repair of the new logic on them;
# sign-off's maximum RC is the rules' capacitance times 1.12
ECO_CAP_MARGIN := 15
$(ECO_BUILD)/7_2_extract.spef: $(ECO_BUILD)/7_1_functional.odb $(STAGES)/extract.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(ECO_BUILD)/logs/7_2_extract.log)
$(ECO_BUILD)/7_3_repair.sum: FORCE | $(ECO_BUILD)/7_1_functional.odb $(ECO_BUILD)/7_2_extract.spef
	@{ sha256sum $(ECO_BUILD)/7_1_functional.odb $(ECO_BUILD)/7_2_extract.spef $(ECO_SDCS) \
	  $(STAGES)/eco_repair.tcl $(STAGES)/load_modes.tcl; \
	  $(foreach v,$(ROUTE_VARS) FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN ECO_HOLD_TRIGGER ECO_HOLD_MARGIN ECO_LIMIT_MARGIN ECO_CAP_MARGIN,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/7_3_repair.odb: $(ECO_BUILD)/7_3_repair.sum
	IN=$(ECO_BUILD)/7_1_functional.odb SPEF=$(ECO_BUILD)/7_2_extract.spef ADDED=$(ECO_BUILD)/7_1_functional/added.txt OUT=$@ \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/eco_repair.tcl,$(ECO_BUILD)/logs/7_3_repair.log)
	$(call run_log_check,$(ECO_BUILD)/logs/7_3_repair.log)

# parasitics, final database and GDS, as for the release
$(ECO_BUILD)/7_4_extract.spef: $(ECO_BUILD)/7_3_repair.odb $(STAGES)/extract.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(ECO_BUILD)/logs/7_4_extract.log)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/7_3_repair.odb $(ECO_BUILD)/7_4_extract.spef $(STAGES)/final.tcl \
  $(STAGES)/load_modes.tcl $(ECO_SDCS)
	IN=$(ECO_BUILD)/7_3_repair.odb SPEF=$(ECO_BUILD)/7_4_extract.spef OUT=$@ \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/final.tcl,$(ECO_BUILD)/logs/7_5_final.log)
	$(call run_log_check,$(ECO_BUILD)/logs/7_5_final.log)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;
$(ECO_BUILD)/6_2_extract.spef: $(ECO_BUILD)/7_4_extract.spef
	cp $< $@
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(STAGES)/gds.py
	DEF=$(ECO_BUILD)/final.def OUT=$@ LYT=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r $(STAGES)/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1
eco-layout: $(ECO_BUILD)/final.gds

# The hand-off views come from the ECO's layout, by the release's rules. They
# are made again whenever the layout changes, since the second make is told
# not to remake the layout itself.
$(ECO_BUILD)/views/.made: $(ECO_BUILD)/final.gds $(ECO_BUILD)/6_2_extract.spef $(ECO_SDCS) flow/views.mk \
  $(wildcard $(STAGES)/views_*.tcl $(STAGES)/abstract.tcl $(STAGES)/liberty.tcl $(STAGES)/pin_order.py)
	rm -rf $(ECO_BUILD)/views
	$(ECO_MAKE) views $(foreach f,final.odb final.def final.v final.gds 6_2_extract.spef,-o $(ECO_BUILD)/$(f))
	touch $@
eco-views: $(ECO_BUILD)/views/.made

# picture of the ECO's routed layout, for the README
eco-image: doc/images/routed_1_1.png
doc/images/routed_1_1.png: $(ECO_BUILD)/final.odb $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(ECO_BUILD)/logs/routed_image.log 2>&1

# release 1.1's LEF and Liberty, which sign-off holds to the ECO's layout
eco-views-commit: eco-views
	cp $(ECO_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(TOP)_$(c).lib) views/release_1.1/

# equivalence of the ECO's routed netlist with the patched RTL, beside the
# sign-off command's own comparison
ECO_CHECKS := eco-equiv mutant-proofs mutant-proofs-eco
eco-equiv: $(ECO_BUILD)/final.odb
	RTL_FILES="$(addprefix $(ECO_BUILD)/synth/rtl/,$(ECO_RTL_FILES))" \
	  $(call run_equiv,$(ECO_BUILD)/equiv,$(ECO_BUILD)/final.v,$(ECO_BUILD)/synth/stages)

endif

# The cells that the ECO removes and the registers that it adds, as the frozen
# check names them, for the ECO's sign-off configuration; commit the file after
# a change of the patches.
eco-frozen-list: $(ECO_BUILD)/7_1_functional.odb
	{ echo "# Generated by make eco-frozen-list from the ECO's change report; do not edit"; \
	  echo "[frozen]"; echo "except = ["; \
	  sed -n '/^cells removed:/,/^cells resized:/p' $(ECO_BUILD)/7_1_functional/changes.rpt | awk 'NF == 2 { print $$1 }'; \
	  sed -n '/^registers added:/,/^cells added:/p' $(ECO_BUILD)/plan/plan.rpt | awk '$$2 == "at" { print $$1 }'; \
	  cat $(ECO_BUILD)/7_1_functional/clock_cells.txt; \
	} | awk 'NR <= 3 { print; next } { gsub("/", "."); printf "  \"%s\",\n", $$0 }' > signoff/odc_eco.frozen.toml
	echo "]" >> signoff/odc_eco.frozen.toml

# the power hand-off and port clock tables of release 1.1, from the ECO's
# layout and its sign-off run
eco-handoff:
	$(ECO_MAKE) power-handoff port-clocks
