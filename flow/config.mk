# Design and kit settings of the ODC flow, by stage

DESIGN := odc
TOP := odc
THREADS := 8

# kit: the flow platform's views, which sign-off reads too, and the kit's own
# macro views where the platform has no copy
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
MACRO_LEFS := $(foreach m,$(MACROS),$(call macro_view,lef,$(m).lef))
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_slow_1p08V_125C.lib))
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_fast_1p32V_m55C.lib))
MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(call macro_view,lib,$(m)_typ_1p20V_25C.lib))

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := flow/sdc/func.sdc
SDC_SHIFT := flow/sdc/shift.sdc
SDC_BIST := flow/sdc/bist.sdc
CLOCK_GATE_CELL := sg13g2_slgcp_1
KEEP_MODULES := odc_clkrst odc_enc odc_dec odc_od odc_sm odc_regs odc_mbist odc_tap
# Scan flops, lockup latches and delay-free latches are placed by the flow, the
# flops with QN are barred so that every register is one kind of cell for the
# scan swap, and the pads would otherwise serve as buffers.
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# floorplan
CORE_WIDTH := 2745.6
CORE_HEIGHT := 1829.52
# die margin: whole sites across, whole rows upright
CORE_MARGIN_X := 6.72
CORE_MARGIN_Y := 7.56
MACRO_HALO := 10
# macro places, in um from the core's lower left (see the floorplan section of the specification)
PIN_CHANNEL := 80
TABLE_ROW_Y := 150
POINTER_Y := 400
# pins: the south edge has the pixel and memory ports, the west edge AXI and test
PIN_LAYER_SOUTH := Metal2
PIN_LAYER_WEST := Metal3
PIN_PITCH_SOUTH := 4.8
PIN_PITCH_WEST := 3.36
PIN_END_OFFSET := 60
PIN_GROUP_GAP := 20
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# power grid (um): TopMetal1 upright and TopMetal2 across over the whole die,
# and Metal5 straps over each macro's supply pin band
TM1_WIDTH := 6
TM1_PITCH := 60
TM1_OFFSET := 20
TM2_WIDTH := 10
TM2_PITCH := 80
TM2_OFFSET := 30
MACRO_STRAP_WIDTH := 4
MACRO_STRAP_PITCH := 12
MACRO_STRAP_OFFSET := 6
MACRO_STRAP_SETS := 7
TAP_LENGTH := 20
TAP_WIDTH := 12

# scan
SCAN_CHAINS := 8
SCAN_FLOP_FROM := sg13g2_dfrbpq_
SCAN_FLOP_TO := sg13g2_sdfrbpq_
LOCKUP_CELL := sg13g2_dllrq_1

# placement
PLACE_DENSITY := 0.60
UTILIZATION_TARGET := 0.53

# clock tree and repair (ns)
PORT_BUFFER := sg13g2_buf_2
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.2
SETUP_SLACK_MARGIN := 0.2
HOLD_SLACK_MARGIN := 0.1
# 2% of the tck period, the sign-off limit for registers on port paths
PORT_SKEW_LIMIT := 1.0

# routing: share of each layer's tracks kept free in global routing
ROUTE_ADJUST_METAL2 := 0.4
ROUTE_ADJUST_METAL3 := 0.3
ROUTE_ADJUST_UPPER := 0.1
ANTENNA_DIODE := sg13g2_antennanp
ANTENNA_MARGIN := 20
# share of the slew and load limits kept in hand, in percent
LIMIT_MARGIN := 15
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# routed repair (ns): it runs when setup misses or hold is under the trigger
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_HOLD_TRIGGER := 0.08
ECO_HOLD_MARGIN := 0.12
ECO_LIMIT_MARGIN := 10
