# Hand-off views of the routed block

.PHONY: views views-commit

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist
VIEW_SDC_DIR ?= flow/sdc
VIEW_LIBS_slow := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_typ_1p20V_25C.lib))
VIEW_LIBS_fast := $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)

# GDS and netlist
$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP).%: $(BUILD)/final.%
	@mkdir -p $(VIEWS)
	cp $< $@

# abstract LEF, read back and held to the layout
$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb $(STAGES)/abstract.tcl $(STAGES)/views_check_lef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	IN=$(BUILD)/final.odb OUT=$@.new $(call run_layout,$(STAGES)/abstract.tcl,$(LOGS)/views_abstract.log)
	IN=$(BUILD)/final.odb LEF=$@.new $(call run_layout,$(STAGES)/views_check_lef.tcl,$(LOGS)/views_check_lef.log)
	mv $@.new $@

# Liberty, one corner a session
$(VIEWS)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@
# With parasitic corners each view reads its corner's copy of the parasitics.
view_spef = $(BUILD)/6_2_extract$(if $(RC_CORNERS),_$(1)).spef
$(VIEWS)/$(TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/6_2_extract.spef $(VIEWS)/model.sdc $(STAGES)/liberty.tcl
	@mkdir -p $(LOGS)
	IN=$(BUILD)/final.odb SPEF=$(call view_spef,$*) VIEW_SDC=$(VIEWS)/model.sdc CORNER=$* \
	  CORNER_LIBS="$(VIEW_LIBS_$*)" OUT=$@ \
	  $(call run_layout,$(STAGES)/liberty.tcl,$(LOGS)/views_liberty_$*.log)

# The kit's extraction rules hold one model, so the parasitics go as extracted.
$(VIEWS)/$(TOP).spef: $(BUILD)/6_2_extract.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# SDC of each mode, written after the tree and read back
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/final.odb $(BUILD)/6_2_extract.spef $(wildcard $(VIEW_SDC_DIR)/*.sdc) \
  $(STAGES)/views_sdc.tcl $(STAGES)/views_check_sdc.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	IN=$(BUILD)/final.odb SPEF=$(BUILD)/6_2_extract.spef MODE_SDC=$(VIEW_SDC_DIR)/$*.sdc OUT=$@.new \
	  $(call run_layout,$(STAGES)/views_sdc.tcl,$(LOGS)/views_sdc_$*.log)
	IN=$(BUILD)/final.odb SDC=$@.new $(call run_layout,$(STAGES)/views_check_sdc.tcl,$(LOGS)/views_check_sdc_$*.log)
	$(call run_log_check,$(LOGS)/views_check_sdc_$*.log)
	mv $@.new $@

# south-edge pin order
$(VIEWS)/pin_order_south.txt: $(BUILD)/final.odb $(STAGES)/pin_order.py
	@mkdir -p $(VIEWS)
	$(STAGES)/pin_order.py $(BUILD)/final.def > $@

views: $(addprefix $(VIEWS)/$(TOP).,gds v lef spef) \
  $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib) $(foreach m,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(m).sdc) \
  $(VIEWS)/pin_order_south.txt
	cmp $(VIEWS)/pin_order_south.txt flow/pin_order_south.txt

# The committed LEF and Liberty are copies of the built ones, which sign-off
# holds them to; commit views/ after this. Release 1.0's stay in views/release_1.0,
# and views/ holds the current release's, from the ECO (make eco-views-commit).
views-commit: views
	cp $(VIEWS)/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib) views/release_1.0/
