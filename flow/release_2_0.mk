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
# Clock trees of buffers up to x8 at edges of up to 150 ps at the slow corner.
# Release 1.2's trees (75 x16 and 438 x8 buffers, edges of 65 ps at the
# typical corner against a limit of 150) took 14.3 mW, 19% of the block.
R2_CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
R2_CTS_MAX_SLEW := 0.15
# Hold margins: the routed repair times the corners as sign-off does, and
# the two agreed within 13 ps in func and bist and 36 ps in shift, so the
# margins of the nominal flow (0.1 ns before routing, 0.12 after) are cut.
# They had added 3,199 hold buffers, 1,345 of them after routing.
R2_HOLD_SLACK_MARGIN := 0.05
R2_ECO_HOLD_MARGIN := 0.06
# Spare groups on a 6 x 4 grid, and at the places (um) of the packer, the
# store manager and the BIST sequencer in the floorplan
R2_SPARE_UNIT_SITES := u_enc/u_pack 730 470 u_enc/u_pack 955 446 u_enc/u_pack 1084 621 \
  u_sm 1050 376 u_sm 1296 376 u_sm 1592 671 u_mbist 1230 627 u_mbist 1325 792

R2_MAKE = $(MAKE) --no-print-directory DESIGN=$(R2_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FUNC=$(ECO_BUILD)/sdc/func.sdc SDC_SHIFT=$(ECO_BUILD)/sdc/shift.sdc SDC_BIST=$(ECO_BUILD)/sdc/bist.sdc \
  VIEW_SDC_DIR=$(ECO_BUILD)/sdc CHECKS=build/checks-r2 RC_CORNERS="$(R2_RC_CORNERS)" \
  RESET_TREE_FANOUT=$(R2_RESET_TREE_FANOUT) SPARE_GRID_COLUMNS=6 SPARE_GRID_ROWS=4 \
  SPARE_UNIT_SITES="$(R2_SPARE_UNIT_SITES)" SYNTH_EFFORT=$(R2_SYNTH_EFFORT) \
  CTS_BUFFERS="$(R2_CTS_BUFFERS)" CTS_MAX_SLEW=$(R2_CTS_MAX_SLEW) \
  HOLD_SLACK_MARGIN=$(R2_HOLD_SLACK_MARGIN) ECO_HOLD_MARGIN=$(R2_ECO_HOLD_MARGIN)

.PHONY: r2-synth r2-place r2-global-route r2-layout r2-views r2-views-commit r2-handoff r2-image r2-equiv \
  r2-spare-table r2-early r2-ci check-reset-depth check-reset-depth-faults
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

# the hand-off LEF and Liberty, which sign-off holds to release 2.0's layout
r2-views-commit: r2-views
	cp $(R2_BUILD)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(R2_BUILD)/views/$(TOP)_$(c).lib) views/release_2.0/

# the power hand-off and port clock tables, from release 2.0's sign-off run
r2-handoff:
	$(R2_MAKE) power-handoff port-clocks SIGNOFF_OUT=build/signoff/odc2

# equivalence of the routed netlist with release 1.2's RTL
r2-equiv:
	$(R2_MAKE) equiv-routed

# the sign-off command's early checks and the reset depth on the placed layout
r2-early: r2-place
	signoff run signoff/odc2.toml --early $(R2_BUILD)/3_3_detail_place.def --out build/signoff-early-r2
	$(R2_MAKE) check-reset-depth RESET_DEPTH_NETLIST=$(R2_BUILD)/3_3_detail_place.v

# pictures: the routed block, and its reset trees and spare groups
r2-image: doc/images/routed_2_0.png doc/images/reset_spares_2_0.png
doc/images/routed_2_0.png: $(R2_BUILD)/final.def $(STAGES)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(R2_BUILD)/final.def OUT=$@ IMAGE_WIDTH=600 \
	  openroad -exit -no_splash $(STAGES)/image.tcl > $(R2_BUILD)/logs/routed_image.log 2>&1
doc/images/reset_spares_2_0.png: $(R2_BUILD)/final.def $(STAGES)/reset_tree_image.py
	@mkdir -p $(@D)
	$(PLOT_PYTHON) $(STAGES)/reset_tree_image.py --def $(R2_BUILD)/final.def --lef $(MACRO_LEFS) \
	  --title "Release 2.0" --out $@

# the spare groups' map for the specification and the integration notes
r2-spare-table: $(R2_BUILD)/final.def
	@mkdir -p doc/tables
	$(STAGES)/spare_table.py --def $(R2_BUILD)/final.def --report $(R2_BUILD)/2_6_spares/spares.rpt \
	  --source "commit $(HANDOFF_COMMIT), $(R2_BUILD)/final.def" --target r2-spare-table --out doc/tables/spare_groups.rst

endif

# Reset trees: no register's reset pin more than this many buffers and
# inverters from its root (specification, section Reset distribution)
RESET_DEPTH_LIMIT := 6
RESET_DEPTH_NETLIST ?= $(firstword $(wildcard build/$(DESIGN)/final.v) build/$(DESIGN)/3_3_detail_place.v)
check-reset-depth:
	@mkdir -p $(CHECKS)/reset_depth
	flow/scripts/reset_depth.py $(RESET_DEPTH_NETLIST) --max-levels $(RESET_DEPTH_LIMIT) \
	  | tee $(CHECKS)/reset_depth/reset_depth.log
check-reset-depth-faults:
	tests/cases/checks/reset_depth/run.sh
