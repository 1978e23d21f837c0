# Signal pins by interface, each bus in bit order from west to east or from south to north

source flow/scripts/load.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set die_middle [expr {[microns [$die xMax]] / 2}]
set pitch_south $::env(PIN_PITCH_SOUTH)
set pitch_west $::env(PIN_PITCH_WEST)

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc put_row {names edge start pitch} {
  set at $start
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $::env(PIN_LAYER_SOUTH) -location [list $at 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::env(PIN_LAYER_WEST) -location [list 0 $at] -force_to_die_boundary
    }
    set at [expr {$at + $pitch}]
  }
  return $at
}

# south edge
set pixel_in [concat pix_in_valid pix_in_sof pix_in_sol [bus pix_in_data 24]]
set memory_write [concat mem_wr_valid mem_wr_ready [bus mem_wr_addr 20] [bus mem_wr_data 64]]
set core_clock {clk rst_n}
set memory_read [concat mem_rd_req_valid mem_rd_req_ready [bus mem_rd_req_addr 20] mem_rd_valid mem_rd_ready \
  [bus mem_rd_data 64]]
set pixel_out [concat pix_out_valid pix_out_sof pix_out_sol [bus pix_out_data 24]]

put_row $pixel_in south [expr {$core_left + $::env(PIN_END_OFFSET)}] $pitch_south
set middle [concat $memory_write $core_clock $memory_read]
put_row $middle south [expr {$die_middle - $pitch_south * ([llength $middle] - 1) / 2.0}] $pitch_south
put_row $pixel_out south [expr {$core_right - $::env(PIN_END_OFFSET) - $pitch_south * ([llength $pixel_out] - 1)}] $pitch_south

# west edge, below the encoder column
set test [concat tck trst_n tms tdi tdo scan_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set axi [concat aclk aresetn \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] [bus s_axi_awprot 3] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] [bus s_axi_arprot 3] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] irq]
set at [put_row $test west [expr {[microns [$core yMin]] + $::env(PIN_END_OFFSET)}] $pitch_west]
put_row $axi west [expr {$at + $::env(PIN_GROUP_GAP)}] $pitch_west

# every port has exactly one pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} { fail "port [$bterm getName] has [llength [$bterm getBPins]] pins" }
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { fail "port [$bterm getName] is not placed" }
}

write_db $::env(OUT)
