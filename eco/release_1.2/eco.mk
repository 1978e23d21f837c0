# Release 1.2: the second functional ECO, on release 1.1's routed database.
# It adds scan to the registers that the ECOs add, and spare cell groups.

ECO2_SRC := build/eco2/src

# RTL, model and test changes, applied in this order to a copy of release 1.1's sources
ECO2_RTL_PATCHES := $(wildcard eco/release_1.2/rtl_*.patch)
ECO2_TEST_PATCHES := $(wildcard eco/release_1.2/model_*.patch) $(wildcard eco/release_1.2/bench_*.patch)
ECO2_PATCHES := $(ECO2_RTL_PATCHES) $(ECO2_TEST_PATCHES)

.PHONY: eco2-src eco2-src-release-1.1-rtl eco2-synth eco2-layout eco2-views eco2-equiv eco2-frozen-list \
  eco2-views-commit eco2-handoff eco2-image mutant-proofs-eco2 spare-table
eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO_SRC)/.patched $(ECO2_PATCHES) $(shell find model -type f)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)
	cp -r $(ECO_SRC)/tests/unit $(ECO2_SRC)/tests
	cp -r model $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tests/cases $(ECO2_SRC)/tests/cases
	touch $@

# The new tests on release 1.1's RTL, where the storm case must fail
eco2-src-release-1.1-rtl: build/eco2/release_1.1_rtl/.patched
build/eco2/release_1.1_rtl/.patched: $(ECO_SRC)/.patched $(ECO2_TEST_PATCHES) $(shell find model -type f)
	rm -rf build/eco2/release_1.1_rtl
	mkdir -p build/eco2/release_1.1_rtl/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb build/eco2/release_1.1_rtl
	cp -r $(ECO_SRC)/tests/unit build/eco2/release_1.1_rtl/tests
	cp -r model build/eco2/release_1.1_rtl
	for patch in $(ECO2_TEST_PATCHES); do \
	  patch -d build/eco2/release_1.1_rtl -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tests/cases build/eco2/release_1.1_rtl/tests/cases
	touch $@

# Release 1.2 is the design odc_eco2, with release 1.1's constraints
ECO2_DESIGN := odc_eco2
ECO2_BUILD := build/$(ECO2_DESIGN)
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO2_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(ECO_BUILD)/sdc CHECKS=build/checks-eco2

ifeq ($(DESIGN),odc)

eco2-synth: $(ECO2_SRC)/.patched $(ECO_SDCS)
	$(ECO2_MAKE) synth

# The changed register pins between release 1.1's and 1.2's synthesis
# netlists, and their cones, on release 1.1's routed layout
$(ECO2_BUILD)/plan/released.json: $(ECO_BUILD)/synth.v
	@mkdir -p $(@D)
	$(call flatten,$<,$@)
$(ECO2_BUILD)/plan/patched.json: eco2-synth
	@mkdir -p $(@D)
	if ! cmp -s $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/plan/patched.v; then \
	  cp $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/plan/patched.v; $(call flatten,$(ECO2_BUILD)/plan/patched.v,$@); fi
$(ECO2_BUILD)/plan/layout.json: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	$(call flatten,$<,$@)

$(ECO2_BUILD)/plan/changed.txt: $(ECO2_BUILD)/plan/released.json $(ECO2_BUILD)/plan/patched.json \
  $(STAGES)/eco_compare.py $(STAGES)/eco_plan.py
	rm -rf $(ECO2_BUILD)/plan/compare
	$(STAGES)/eco_compare.py --released $(ECO2_BUILD)/plan/released.json --patched $(ECO2_BUILD)/plan/patched.json \
	  --liberty $(STDCELL_SLOW_LIB) --work $(ECO2_BUILD)/plan/compare --jobs $(ECO_COMPARE_JOBS) --out $@.new
	mv $@.new $@

$(ECO2_BUILD)/plan/edits.tcl: $(ECO2_BUILD)/plan/changed.txt $(ECO2_BUILD)/plan/released.json \
  $(ECO2_BUILD)/plan/patched.json $(ECO2_BUILD)/plan/layout.json $(ECO_BUILD)/final.def $(STAGES)/eco_plan.py
	$(STAGES)/eco_plan.py --released $(ECO2_BUILD)/plan/released.json --patched $(ECO2_BUILD)/plan/patched.json \
	  --layout $(ECO2_BUILD)/plan/layout.json --def $(ECO_BUILD)/final.def --changed $(ECO2_BUILD)/plan/changed.txt \
	  --tag eco2 --edits $@.new --report $(ECO2_BUILD)/plan/plan.rpt
	mv $@.new $@

# The edits, scan for the added registers and the spare groups on release
# 1.1's routed database, then incremental routing, antennas and fill
ECO2_STEPS := $(STAGES)/eco_steps.tcl $(STAGES)/eco_scan.tcl $(STAGES)/eco_spares.tcl
# the new cells are placed by their connections before legalization, at this density
ECO2_PLACE_DENSITY := 0.70
# Release 1.1's database is summed by its DEF, which is written from it and
# is the same text on every rebuild.
$(ECO2_BUILD)/7_1_functional.sum: FORCE | $(ECO2_BUILD)/plan/edits.tcl $(ECO_SDCS) $(ECO_BUILD)/final.odb \
  $(ECO_BUILD)/6_2_extract.spef
	@{ sha256sum $(ECO2_BUILD)/plan/edits.tcl $(ECO_SDCS) $(ECO_BUILD)/final.def $(ECO_BUILD)/6_2_extract.spef \
	  $(STAGES)/eco_functional.tcl $(STAGES)/load_modes.tcl $(ECO2_STEPS); \
	  $(foreach v,$(ROUTE_VARS) RCX_RULES FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN ECO_HOLD_MARGIN ECO_LIMIT_MARGIN \
	    SCAN_CHAINS SCAN_FLOP_FROM SCAN_FLOP_TO LOCKUP_CELL ECO2_PLACE_DENSITY,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_BUILD)/7_1_functional.odb: $(ECO2_BUILD)/7_1_functional.sum
	@mkdir -p $(ECO2_BUILD)/logs
	IN=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/6_2_extract.spef EDITS=$(STAGES)/eco_steps.tcl \
	  PLAN_EDITS=$(ECO2_BUILD)/plan/edits.tcl ECO_PLACE_DENSITY=$(ECO2_PLACE_DENSITY) OUT=$@ \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/eco_functional.tcl,$(ECO2_BUILD)/logs/7_1_functional.log)
	$(call run_log_check,$(ECO2_BUILD)/logs/7_1_functional.log)

# parasitics, repair on them, final database and GDS, as for release 1.1
$(ECO2_BUILD)/7_2_extract.spef: $(ECO2_BUILD)/7_1_functional.odb $(STAGES)/extract.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(ECO2_BUILD)/logs/7_2_extract.log)
$(ECO2_BUILD)/7_3_repair.sum: FORCE | $(ECO2_BUILD)/7_1_functional.odb $(ECO2_BUILD)/7_2_extract.spef
	@{ sha256sum $(ECO2_BUILD)/7_1_functional.odb $(ECO2_BUILD)/7_2_extract.spef $(ECO_SDCS) \
	  $(STAGES)/eco_repair.tcl $(STAGES)/load_modes.tcl; \
	  $(foreach v,$(ROUTE_VARS) FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN ECO_HOLD_TRIGGER ECO_HOLD_MARGIN ECO_LIMIT_MARGIN ECO_CAP_MARGIN,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_BUILD)/7_3_repair.odb: $(ECO2_BUILD)/7_3_repair.sum
	IN=$(ECO2_BUILD)/7_1_functional.odb SPEF=$(ECO2_BUILD)/7_2_extract.spef ADDED=$(ECO2_BUILD)/7_1_functional/added.txt \
	  OUT=$@ ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/eco_repair.tcl,$(ECO2_BUILD)/logs/7_3_repair.log)
	$(call run_log_check,$(ECO2_BUILD)/logs/7_3_repair.log)
$(ECO2_BUILD)/7_4_extract.spef: $(ECO2_BUILD)/7_3_repair.odb $(STAGES)/extract.tcl $(TECH_LEF)
	IN=$< OUT=$@ $(call run_layout,$(STAGES)/extract.tcl,$(ECO2_BUILD)/logs/7_4_extract.log)
$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/7_3_repair.odb $(ECO2_BUILD)/7_4_extract.spef $(STAGES)/final.tcl \
  $(STAGES)/load_modes.tcl $(ECO_SDCS)
	IN=$(ECO2_BUILD)/7_3_repair.odb SPEF=$(ECO2_BUILD)/7_4_extract.spef OUT=$@ \
	  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/final.tcl,$(ECO2_BUILD)/logs/7_5_final.log)
	$(call run_log_check,$(ECO2_BUILD)/logs/7_5_final.log)
$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v: $(ECO2_BUILD)/final.odb ;
$(ECO2_BUILD)/6_2_extract.spef: $(ECO2_BUILD)/7_4_extract.spef
	cp $< $@
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.odb $(STAGES)/gds.py
	DEF=$(ECO2_BUILD)/final.def OUT=$@ LYT=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r $(STAGES)/gds.py > $(ECO2_BUILD)/logs/gds.log 2>&1
eco2-layout: $(ECO2_BUILD)/final.gds

# hand-off views from release 1.2's layout
$(ECO2_BUILD)/views/.made: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/6_2_extract.spef $(ECO_SDCS) flow/views.mk \
  $(wildcard $(STAGES)/views_*.tcl $(STAGES)/abstract.tcl $(STAGES)/liberty.tcl $(STAGES)/pin_order.py)
	rm -rf $(ECO2_BUILD)/views
	$(ECO2_MAKE) views $(foreach f,final.odb final.def final.v final.gds 6_2_extract.spef,-o $(ECO2_BUILD)/$(f))
	touch $@
eco2-views: $(ECO2_BUILD)/views/.made

# the ECO's picture: added cells, rerouted nets and spare groups in colours of their own
eco2-image: doc/images/routed_1_2.png doc/images/eco_1_2.png
doc/images/routed_1_2.png: $(ECO2_BUILD)/final.odb $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO2_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(ECO2_BUILD)/logs/routed_image.log 2>&1
$(ECO2_BUILD)/rerouted.txt: $(ECO2_BUILD)/final.odb $(STAGES)/def_changed_nets.py
	$(STAGES)/def_changed_nets.py $(ECO_BUILD)/final.def $(ECO2_BUILD)/final.def > $@
doc/images/eco_1_2.png: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/rerouted.txt $(STAGES)/eco_image.py
	@mkdir -p $(@D)
	$(PLOT_PYTHON) $(STAGES)/eco_image.py --def $(ECO2_BUILD)/final.def --added $(ECO2_BUILD)/7_1_functional/added.txt \
	  --nets $(ECO2_BUILD)/rerouted.txt --lef $(MACRO_LEFS) --title "Release 1.2 ECO" --out $@

# release 1.2's LEF and Liberty, which sign-off holds to its layout
eco2-views-commit: eco2-views
	cp $(ECO2_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(ECO2_BUILD)/views/$(TOP)_$(c).lib) views/release_1.2/

# equivalence of release 1.2's routed netlist with its RTL
ECO2_CHECKS := eco2-equiv mutant-proofs-eco2
eco2-equiv: $(ECO2_BUILD)/final.odb
	RTL_FILES="$(addprefix $(ECO2_BUILD)/synth/rtl/,$(ECO2_RTL_FILES))" \
	  $(call run_equiv,$(ECO2_BUILD)/equiv,$(ECO2_BUILD)/final.v,$(ECO2_BUILD)/synth/stages)

endif

# the proofs of the surviving mutants on release 1.2's RTL
mutant-proofs-eco2: eco2-src
	tests/cases/mutant_proofs/run.sh $(CHECKS)/mutant_proofs_eco2 $(ECO2_SRC)/rtl

# The cells that the ECO removes, and what it adds to the registers, the
# clock tree and the chains, for release 1.2's sign-off configuration; commit
# the file after a change of the patches. The frozen check counts the spare
# flip-flops as new clock tree sinks; the other spares are new cells, which
# it does not count as changes.
eco2-frozen-list: $(ECO2_BUILD)/7_1_functional.odb
	{ echo "# Generated by make eco2-frozen-list from the ECO's change reports; do not edit"; \
	  echo "[frozen]"; echo "except = ["; \
	  sed -n '/^cells removed:/,/^cells resized:/p' $(ECO2_BUILD)/7_1_functional/changes.rpt | awk 'NF == 2 { print $$1 }'; \
	  sed -n '/^registers added:/,/^cells added:/p' $(ECO2_BUILD)/plan/plan.rpt | awk '$$2 == "at" { print $$1 }'; \
	  cat $(ECO2_BUILD)/7_1_functional/clock_cells.txt; \
	  awk '$$1 == "swapped:" { print $$2 }' $(ECO2_BUILD)/7_1_functional/scan.rpt; \
	  grep -o '^spare_[0-9]*_flop_[0-9]*' $(ECO2_BUILD)/7_1_functional/added.txt; \
	} | awk 'NR <= 3 { print; next } { gsub(/\\/, "") } !seen[$$0]++ { gsub("/", "."); printf "  \"%s\",\n", $$0 }' > signoff/odc_eco2.frozen.toml
	echo "]" >> signoff/odc_eco2.frozen.toml

# the power hand-off and port clock tables of release 1.2
eco2-handoff:
	$(ECO2_MAKE) power-handoff port-clocks SIGNOFF_OUT=build/signoff/odc_eco2

# the spare groups' map for the specification and the integration notes
spare-table: $(ECO2_BUILD)/final.odb
	@mkdir -p doc/tables
	$(STAGES)/spare_table.py --def $(ECO2_BUILD)/final.def --report $(ECO2_BUILD)/7_1_functional/spares.rpt \
	  --source "commit $(HANDOFF_COMMIT), $(ECO2_BUILD)/final.def" --out doc/tables/spare_groups_1_2.rst
