# Release 4.1: the 125 MHz grade (core clock 8.0 ns, AXI clock 16.0 ns) in
# release 2.0's outline, pins, macros and grid, judged with the grade's limits
include = ["signoff/odc4.limits.toml", "signoff/macro_models.toml"]
design = "flow/release_4.0/design.json"
patience = 3

# clk and aclk come from one source with rising edges aligned, and the SDC
# times them together
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/odc4/synth.v"
def = "build/odc4/final.def"
gds = "build/odc4/final.gds"

# Targets of the grade (specification, section Release 4.0): the
# synthesized logic cells with the 384 spare cells that the floorplan adds,
# as release 3.0, and power at the typical corner on the peak workload
[[goal]]
figure = "cells_with_spares"
value = "logic_cells + 384"
max = 35000

# release 3.0's 57.6 mW scaled by 125/117.5, 61.3 mW, or the specification's
# estimate for release 4.0 plus 1 mW where that is lower
[[goal]]
figure = "power_mw"
max = 61.3

[[mode]]
name = "func"
sdc = ["flow/release_4.0/func.sdc", "eco/sdc/status_bundle.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/release_4.0/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/release_4.0/bist.sdc", "eco/sdc/status_bundle.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit where a scan chain passes from one clock root to the next"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words, so the byte address bits are unused, and the protection bits are ignored by the interface specification"

# The core reset has a two-stage synchroniser with no asynchronous clear, so
# both edges of rst_n are taken on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_rst_sync.stage0"]
modes = ["func", "bist"]
reason = "rst_n is synchronised by u_clkrst.u_rst_sync before it reaches any register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode u_clkrst forces the core reset inactive after the synchroniser, and the tester holds rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
to = ["u_mbist.u_request_sync.stage"]
stages = 2
reason = "each MBIST_START update sends the TAP's BIST request as a pulse one tck period long, more than six clk periods at 20 MHz, which a two-stage synchroniser takes into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done", "u_mbist.bist_busy", "u_mbist.bist_fail"]
to = ["u_tap.u_status_sync.stage"]
stages = 2
reason = "BIST status is quasi-static: the fail flags settle one clk period before done rises and clear one period after it falls, and each path is held to half a clk period, so a capture that sees done sees the flags of the same run"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the asynchronous TAP reset of IEEE 1149.1 and clears only TAP registers; the SDC bounds it to one core period"

[[crossing]]
scheme = "other"
from = ["aresetn"]
reason = "aresetn is asserted asynchronously and released synchronously to aclk, as AXI defines it. It reaches nothing but the asynchronous clears of ten registers of the AXI slave (aresetn_q, state, the channel flags and the four handshake registers), so the slave stops as it falls. The SDC counts it from the mean aclk arrival and bounds it to one core period, which times the clears' recovery, and times removal at aresetn_q, which decides the release edge; at that edge aresetn_q still holds the other nine at their reset values through bus_up. Every other register reads the ten only through single flip-flops, one for each decision, or is a bank read only after a whole load (specification, section Reset distribution)"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
# the taps where the chip's core ring enters, three per rail on the north and east edges
sources.VDD = [["TopMetal2", 356.72, 1834.64], ["TopMetal2", 1256.72, 1834.64], ["TopMetal2", 2156.72, 1834.64],
  ["TopMetal2", 2749.04, 237.56], ["TopMetal2", 2749.04, 877.56], ["TopMetal2", 2749.04, 1437.56]]
sources.VSS = [["TopMetal2", 566.72, 1834.64], ["TopMetal2", 1466.72, 1834.64], ["TopMetal2", 2426.72, 1834.64],
  ["TopMetal2", 2749.04, 357.56], ["TopMetal2", 2749.04, 997.56], ["TopMetal2", 2749.04, 1637.56]]

# the south-edge pin order, fixed at RTL freeze for the chip's spine route
[[rebuilt]]
committed = "flow/pin_order_south.txt"
built = "build/odc4/views/pin_order_south.txt"

# the abstract and the timing views that the chip team receives
[[rebuilt]]
committed = "views/odc.lef"
built = "build/odc4/views/odc.lef"

[[rebuilt]]
committed = "views/odc_slow.lib"
built = "build/odc4/views/odc_slow.lib"

[[rebuilt]]
committed = "views/odc_typ.lib"
built = "build/odc4/views/odc_typ.lib"

[[rebuilt]]
committed = "views/odc_fast.lib"
built = "build/odc4/views/odc_fast.lib"
