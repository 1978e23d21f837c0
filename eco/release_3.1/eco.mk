# Release 3.1: the AXI4-Lite handshake registered, by a metal-only ECO on
# release 3.0's routed database with the spare cells

R31_SRC := build/eco31/src

# RTL and test changes, applied in this order to copies of release 3.0's RTL
# and release 1.2's bench, model and unit benches
R31_RTL_PATCHES := $(wildcard eco/release_3.1/rtl_*.patch)
R31_TEST_PATCHES := $(wildcard eco/release_3.1/bench_*.patch)
R31_PATCHES := $(R31_RTL_PATCHES) $(R31_TEST_PATCHES)

.PHONY: r31-src r31-src-release-3.0-rtl
r31-src: $(R31_SRC)/.patched

$(R31_SRC)/.patched: $(ECO2_SRC)/.patched $(R31_PATCHES) $(shell find rtl3 -type f)
	rm -rf $(R31_SRC)
	mkdir -p $(R31_SRC)/tests
	cp -r rtl3 $(ECO2_SRC)/tb $(ECO2_SRC)/model $(R31_SRC)
	cp -r $(ECO2_SRC)/tests/unit $(R31_SRC)/tests
	for patch in $(R31_PATCHES); do \
	  patch -d $(R31_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tests/cases $(R31_SRC)/tests/cases
	touch $@

# The new bench on release 3.0's RTL
r31-src-release-3.0-rtl: build/eco31/release_3.0_rtl/.patched
build/eco31/release_3.0_rtl/.patched: $(ECO2_SRC)/.patched $(R31_TEST_PATCHES) $(shell find rtl3 -type f)
	rm -rf build/eco31/release_3.0_rtl
	mkdir -p build/eco31/release_3.0_rtl/tests
	cp -r rtl3 $(ECO2_SRC)/tb $(ECO2_SRC)/model build/eco31/release_3.0_rtl
	cp -r $(ECO2_SRC)/tests/unit build/eco31/release_3.0_rtl/tests
	for patch in $(R31_TEST_PATCHES); do \
	  patch -d build/eco31/release_3.0_rtl -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tests/cases build/eco31/release_3.0_rtl/tests/cases
	touch $@

# Release 3.1 is the design odc3_eco. Its functional mode takes the reset
# section that the registered handshake makes true; shift and BIST are
# release 3.0's.
R31_DESIGN := odc3_eco
R31_BUILD := build/$(R31_DESIGN)
R31_RTL_FILES := $(addprefix $(R31_SRC)/,$(R3_RTL_FILES))
R31_SDCS := $(addprefix $(R31_BUILD)/sdc/,func.sdc shift.sdc bist.sdc)
R31_MAKE = $(MAKE) --no-print-directory DESIGN=$(R31_DESIGN) RTL_FILES="$(R31_RTL_FILES)" \
  SDC_FUNC=$(R31_BUILD)/sdc/func.sdc SDC_SHIFT=$(R31_BUILD)/sdc/shift.sdc SDC_BIST=$(R31_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(R31_BUILD)/sdc CHECKS=build/checks-r31 RC_CORNERS="$(R2_RC_CORNERS)" \
  SYNTH_EFFORT=$(R2_SYNTH_EFFORT) VIEW_CLEAR_ARCS=1

.PHONY: r31-synth r31-eco r31-layout r31-views r31-views-commit
ifeq ($(DESIGN),odc)

$(R31_BUILD)/sdc/func.sdc: eco/release_3.1/sdc/func.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
$(R31_BUILD)/sdc/bist.sdc: flow/sdc/bist.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
$(R31_BUILD)/sdc/shift.sdc: flow/sdc/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# synthesis of release 3.1's RTL with release 3.0's script and settings, for
# the equivalence of the ECO's netlist
r31-synth: $(R31_SRC)/.patched $(R31_SDCS)
	$(R31_MAKE) synth

# The ECO stage on release 3.0's final database, rebuilt from committed
# files: spare cells wired by the edits, changed nets routed again
R31_EDITS := eco/release_3.1/handshake.tcl
$(R31_BUILD)/7_1_handshake.sum: FORCE | $(R3_BUILD)/final.odb
	@mkdir -p $(@D)
	@{ sha256sum $(R31_EDITS) $(R3_BUILD)/final.odb $(STAGES)/eco_metal.tcl $(STAGES)/load_corners.tcl \
	  $(STAGES)/rc_corners.tcl; $(foreach v,$(ROUTE_VARS),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R31_BUILD)/7_1_handshake.odb: $(R31_BUILD)/7_1_handshake.sum
	@mkdir -p $(R31_BUILD)/logs
	IN=$(R3_BUILD)/final.odb EDITS=$(R31_EDITS) OUT=$@ RC_CORNERS="$(R2_RC_CORNERS)" \
	  $(call run_layout,$(STAGES)/eco_metal.tcl,$(R31_BUILD)/logs/7_1_handshake.log)
	$(call run_log_check,$(R31_BUILD)/logs/7_1_handshake.log)

# parasitics, the final database and GDS, as for the release
$(R31_BUILD)/7_2_extract.spef: $(R31_BUILD)/7_1_handshake.odb $(STAGES)/extract.tcl $(STAGES)/rc_corners.tcl $(TECH_LEF)
	IN=$< OUT=$@ RC_CORNERS="$(R2_RC_CORNERS)" \
	  $(call run_layout,$(STAGES)/extract.tcl,$(R31_BUILD)/logs/7_2_extract.log)
$(R31_BUILD)/6_2_extract.spef: $(R31_BUILD)/7_2_extract.spef
	cp $< $@
	for corner in slow typ fast; do cp $(R31_BUILD)/7_2_extract_$$corner.spef $(R31_BUILD)/6_2_extract_$$corner.spef; done
$(R31_BUILD)/final.odb: $(R31_BUILD)/7_1_handshake.odb $(R31_BUILD)/6_2_extract.spef $(STAGES)/final.tcl \
  $(STAGES)/load_modes.tcl $(STAGES)/rc_corners.tcl $(R31_SDCS)
	IN=$(R31_BUILD)/7_1_handshake.odb SPEF=$(R31_BUILD)/6_2_extract.spef OUT=$@ RC_CORNERS="$(R2_RC_CORNERS)" \
	  SDC_FUNC=$(R31_BUILD)/sdc/func.sdc SDC_SHIFT=$(R31_BUILD)/sdc/shift.sdc SDC_BIST=$(R31_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/final.tcl,$(R31_BUILD)/logs/7_3_final.log)
	$(call run_log_check,$(R31_BUILD)/logs/7_3_final.log)
$(R31_BUILD)/final.def $(R31_BUILD)/final.v: $(R31_BUILD)/final.odb ;
$(R31_BUILD)/final.gds: $(R31_BUILD)/final.odb $(STAGES)/gds.py
	DEF=$(R31_BUILD)/final.def OUT=$@ LYT=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r $(STAGES)/gds.py > $(R31_BUILD)/logs/gds.log 2>&1
r31-eco: $(R31_BUILD)/7_1_handshake.odb
r31-layout: $(R31_BUILD)/final.gds

# Hand-off views by the release's rules, made again whenever the layout
# changes, since the second make is told not to remake the layout itself
$(R31_BUILD)/views/.made: $(R31_BUILD)/final.gds $(R31_BUILD)/6_2_extract.spef $(R31_SDCS) flow/views.mk \
  $(wildcard $(STAGES)/views_*.tcl $(STAGES)/abstract.tcl $(STAGES)/liberty.tcl $(STAGES)/pin_order.py)
	rm -rf $(R31_BUILD)/views
	$(R31_MAKE) views $(foreach f,final.odb final.def final.v final.gds 6_2_extract.spef,-o $(R31_BUILD)/$(f))
	touch $@
r31-views: $(R31_BUILD)/views/.made

# release 3.1's LEF and Liberty, which sign-off holds to the ECO's layout
r31-views-commit: r31-views
	cp $(R31_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(R31_BUILD)/views/$(TOP)_$(c).lib) views/release_3.1/

endif

ifeq ($(DESIGN),odc)
# equivalence of the ECO's routed netlist with release 3.1's RTL
R31_EQUIV_NETLIST ?= $(R31_BUILD)/final.v
.PHONY: r31-equiv
r31-equiv:
	RTL_FILES="$(addprefix $(R31_BUILD)/synth/rtl/,$(R31_RTL_FILES))" \
	  $(call run_equiv,$(R31_BUILD)/equiv_routed,$(R31_EQUIV_NETLIST),$(R31_BUILD)/synth/stages)
endif

# the MBIST unit bench of release 3.1 on its copy of the wrappers and sequencer
.PHONY: unit-mbist-r31
unit-mbist-r31: r31-src
	RTL_DIR=rtl3 OUT=$(CURDIR)/build/checks-r31/unit_mbist sh $(R31_SRC)/tests/unit/mbist/run.sh
	grep -qx 'TEST PASS' build/checks-r31/unit_mbist/run.log

ifeq ($(DESIGN),odc)
# Release 3.1's RTL against release 3.0's, register by register outside the
# AXI slave, whose instance is compared at its pins; and a scratch copy with
# one change outside the slave, which must fail
.PHONY: r31-slave-equiv r31-slave-equiv-faults
r31-slave-equiv: $(R31_SRC)/.patched
	EQUIV_BLACKBOX=regs_axi $(GATE_EQUIV) $(R31_BUILD)/slave_equiv rtl3 $(R31_SRC)/rtl3 $(R3_EQUIV_FILES)
r31-slave-equiv-faults: $(R31_SRC)/.patched
	EQUIV_BLACKBOX=regs_axi GATE_EQUIV=$(GATE_EQUIV) tests/cases/checks/slave_equiv/run.sh \
	  $(R31_BUILD)/slave_equiv_faults rtl3 $(R31_SRC)/rtl3 $(R3_EQUIV_FILES)
endif

ifeq ($(DESIGN),odc)
# the abstract's outline and pins, as release 2.0's
.PHONY: r31-lef-pins r31-lef-pins-faults
r31-lef-pins: r31-views
	$(STAGES)/lef_pins_compare.py views/release_2.0/$(TOP).lef $(R31_BUILD)/views/$(TOP).lef
r31-lef-pins-faults: r31-views
	tests/cases/checks/lef_pins/run.sh views/release_2.0/$(TOP).lef $(R31_BUILD)/views/$(TOP).lef build/checks-r31/lef_pins_faults
endif

ifeq ($(DESIGN),odc)
# the specification's tables of the spare cells and nets that the ECO uses
.PHONY: r31-eco-table
r31-eco-table: $(R31_BUILD)/final.def $(STAGES)/eco_table.py
	@mkdir -p doc/tables
	$(STAGES)/eco_table.py --changes $(R31_BUILD)/7_1_handshake/changes.rpt --def $(R31_BUILD)/final.def \
	  --source "the ECO stage's change report and the final DEF of release 3.1" --out doc/tables/eco_3_1.rst
endif

ifeq ($(DESIGN),odc)
# slack at every input pin of the registers that the ECO wired, in every mode
# and corner ("-" where no check of that kind is timed)
R31_ECO_REGISTERS := spare_00_flop_0 spare_06_flop_0 u_regs/u_axi/bvalid$$_DFFE_PP_ u_regs/u_axi/rvalid$$_DFFE_PP_ \
  u_regs/u_axi/w_full$$_DFFE_PP_ u_regs/u_axi/ar_full$$_DFFE_PP_
.PHONY: r31-eco-timing
r31-eco-timing: $(R31_BUILD)/final.odb
	IN=$(R31_BUILD)/final.odb SPEF=$(R31_BUILD)/6_2_extract.spef OUT=$(R31_BUILD)/final/eco_timing.rpt \
	  RC_CORNERS="$(R2_RC_CORNERS)" ECO_REGISTERS='$(R31_ECO_REGISTERS)' \
	  SDC_FUNC=$(R31_BUILD)/sdc/func.sdc SDC_SHIFT=$(R31_BUILD)/sdc/shift.sdc SDC_BIST=$(R31_BUILD)/sdc/bist.sdc \
	  $(call run_layout,$(STAGES)/eco_pin_timing.tcl,$(R31_BUILD)/logs/eco_timing.log)
	cat $(R31_BUILD)/final/eco_timing.rpt
endif

ifeq ($(DESIGN),odc)
# the power hand-off and port clock tables, from release 3.1's sign-off run
.PHONY: r31-handoff r31-image
r31-handoff:
	$(R31_MAKE) power-handoff port-clocks SIGNOFF_OUT=build/signoff/odc3_eco
endif

ifeq ($(DESIGN),odc)
# pictures: the routed block, and the ECO's spare cells and rerouted nets
# over the south-west corner where the AXI slave lies
r31-image: doc/images/routed_3_1.png doc/images/eco_3_1.png
doc/images/routed_3_1.png: $(R31_BUILD)/final.def $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(R31_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(R31_BUILD)/logs/routed_image.log 2>&1
$(R31_BUILD)/rerouted.txt: $(R31_BUILD)/final.def $(STAGES)/def_changed_nets.py
	$(STAGES)/def_changed_nets.py $(R3_BUILD)/final.def $(R31_BUILD)/final.def > $@
$(R31_BUILD)/spares_used.txt: $(R31_BUILD)/7_1_handshake.odb
	sed -n '/^spare cells used:/,/^pins moved:/p' $(R31_BUILD)/7_1_handshake/changes.rpt | awk 'NF == 2 { print $$1 }' > $@
doc/images/eco_3_1.png: $(R31_BUILD)/final.def $(R31_BUILD)/rerouted.txt $(R31_BUILD)/spares_used.txt $(STAGES)/eco_image.py
	@mkdir -p $(@D)
	$(PLOT_PYTHON) $(STAGES)/eco_image.py --def $(R31_BUILD)/final.def --added $(R31_BUILD)/spares_used.txt \
	  --nets $(R31_BUILD)/rerouted.txt --lef $(MACRO_LEFS) --title "Release 3.1 ECO" \
	  --spare-label "spare cells used" --window 0 0 800 700 --out $@
endif

ifeq ($(DESIGN),odc)
# the proofs of release 3.0's surviving mutants, on release 3.1's RTL
.PHONY: mutant-proofs-r31
mutant-proofs-r31: $(R31_SRC)/.patched
	tests/cases/mutant_proofs/release_3_0/run.sh build/checks-r31/mutant_proofs $(R31_SRC)/rtl3
endif
