# Release 4.0: release 3.1's function at 125 MHz (core clock 8.0 ns, AXI
# clock 16.0 ns), laid out anew in release 2.0's outline, pins, macros, grid
# and spare groups

R4_DESIGN := odc4
R4_BUILD := build/$(R4_DESIGN)
R4_DIR := flow/release_4.0
R4_RTL_FILES := $(R31_RTL_FILES)
R4_SDCS := $(addprefix $(R4_BUILD)/sdc/,func.sdc shift.sdc bist.sdc)

R4_MAKE = $(MAKE) --no-print-directory DESIGN=$(R4_DESIGN) RTL_FILES="$(R4_RTL_FILES)" \
  SDC_FUNC=$(R4_BUILD)/sdc/func.sdc SDC_SHIFT=$(R4_BUILD)/sdc/shift.sdc SDC_BIST=$(R4_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(R4_BUILD)/sdc CHECKS=build/checks-r4 RC_CORNERS="$(R2_RC_CORNERS)" \
  RESET_TREE_FANOUT=$(R2_RESET_TREE_FANOUT) SPARE_GRID_COLUMNS=6 SPARE_GRID_ROWS=4 \
  SPARE_UNIT_SITES="$(R2_SPARE_UNIT_SITES)" SYNTH_EFFORT=$(R2_SYNTH_EFFORT) \
  CTS_BUFFERS="$(R2_CTS_BUFFERS)" CTS_MAX_SLEW=$(R2_CTS_MAX_SLEW) \
  HOLD_SLACK_MARGIN=$(R2_HOLD_SLACK_MARGIN) ECO_HOLD_MARGIN=$(R2_ECO_HOLD_MARGIN) \
  SCAN_ENABLE_TREE_FANOUT=$(R3_SCAN_ENABLE_TREE_FANOUT) CLOCK_GATE_PLACE=$(R3_CLOCK_GATE_PLACE) \
  CTS_GATED_NET_BUFFER=$(R3_CTS_GATED_NET_BUFFER) VIEW_CLEAR_ARCS=1

.PHONY: r4-sdc r4-synth r4-place r4-cts r4-global-route r4-layout r4-views
ifeq ($(DESIGN),odc)

# The constraints as the flow reads them: the func and bist files of release
# 4.0 with the BIST status bundle, and release 3.0's shift file
$(R4_BUILD)/sdc/func.sdc: $(R4_DIR)/func.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ > $@
$(R4_BUILD)/sdc/bist.sdc: $(R4_DIR)/bist.sdc $(R4_DIR)/func.sdc $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $(R4_DIR)/bist.sdc $(ECO_EXTRA_SDC) > $@
$(R4_BUILD)/sdc/shift.sdc: flow/sdc/shift.sdc
	@mkdir -p $(@D)
	cp $< $@
r4-sdc: $(R4_SDCS)

r4-synth: $(R31_SRC)/.patched $(R4_SDCS)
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

endif
