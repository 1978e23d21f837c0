# Release 2.0: a new full layout of release 1.2's RTL, timed at the parasitic
# corners of sign-off, with planned reset trees and spare groups placed with
# the floorplan

R2_DESIGN := odc2
R2_BUILD := build/$(R2_DESIGN)

# capacitance scale of each corner's parasitics, as sign-off times them
R2_RC_CORNERS := slow 1.12 typ 1.0 fast 0.88
R2_RESET_TREE_FANOUT := 8
# Medium effort left the enable multiplexers as and-or-invert gates with an
# inverter each; high effort maps them with 1,300 fewer logic cells.
R2_SYNTH_EFFORT := high
# Spare groups on a 6 x 4 grid, and at the places (um) of the packer, the
# store manager and the BIST sequencer in the floorplan
R2_SPARE_UNIT_SITES := u_enc/u_pack 730 470 u_enc/u_pack 955 446 u_enc/u_pack 1084 621 \
  u_sm 1050 376 u_sm 1296 376 u_sm 1592 671 u_mbist 1230 627 u_mbist 1325 792

R2_MAKE = $(MAKE) --no-print-directory DESIGN=$(R2_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(ECO_BUILD)/sdc CHECKS=build/checks-r2 RC_CORNERS="$(R2_RC_CORNERS)" \
  RESET_TREE_FANOUT=$(R2_RESET_TREE_FANOUT) SPARE_GRID_COLUMNS=6 SPARE_GRID_ROWS=4 \
  SPARE_UNIT_SITES="$(R2_SPARE_UNIT_SITES)" SYNTH_EFFORT=$(R2_SYNTH_EFFORT)

.PHONY: r2-synth r2-place r2-global-route r2-layout r2-views
ifeq ($(DESIGN),odc)

r2-synth: $(ECO2_SRC)/.patched $(ECO_SDCS)
	$(R2_MAKE) synth
r2-place: r2-synth
	$(R2_MAKE) place
r2-global-route: r2-synth
	$(R2_MAKE) global_route
r2-layout: r2-synth
	$(R2_MAKE) $(R2_BUILD)/final.gds
r2-views: r2-layout
	$(R2_MAKE) views

endif
