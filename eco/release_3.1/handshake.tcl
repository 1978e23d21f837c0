# Release 3.1's edits on release 3.0's routed layout: the AXI4-Lite handshake
# outputs from registers (specification, section Release 3.1 ECO). Cells of
# release 3.0 are named as its database has them and checked before use.

# the slave's signals in release 3.0
set aw_full [pin_net u_regs/u_axi/aw_full\$_DFFE_PP_ Q]
set bvalid [pin_net u_regs/u_axi/bvalid\$_DFFE_PP_ Q]
set rvalid [pin_net u_regs/u_axi/rvalid\$_DFFE_PP_ Q]
set awvalid [port_input_net s_axi_awvalid]
set wvalid [port_input_net s_axi_wvalid]
set arvalid [port_input_net s_axi_arvalid]

# aresetn OR scan_mode, which the registered reset already takes
expect _1533_ sg13g2_or2_* B [[port_input_net aresetn] getName]
set clear [pin_net _1533_ X]

# NOT bus_up, buffered for the slave's logic
expect rebuffer4522 sg13g2_buf_*
set bus_down [pin_net rebuffer4522 X]

# Each ready and valid output: the logic that drove it through the port
# chain, and the first chain cell, an inverter, which now takes a register.
foreach {port name} {s_axi_awready write s_axi_arready read s_axi_bvalid bvalid s_axi_rvalid rvalid} {
  set chain [port_chain $port]
  set first [lindex $chain end]
  if {[llength $chain] != 3 || ![string match sg13g2_inv_* [master_of $first]]} {
    fail "eco: $port is driven through $chain"
  }
  set chain_first($name) $first
  set old_logic($name) [pin_net $first A]
  set inverted($name) [pin_net $first Y]
}
if {[port_chain s_axi_wready] ne [port_chain s_axi_awready] && [lindex [port_chain s_axi_wready] 1] ne [lindex [port_chain s_axi_awready] 1]} {
  fail "eco: s_axi_wready and s_axi_awready have separate chains"
}

# write ready register: D = write_ready AND NOT write_ready_q
set group [nearest_group {flop ao21 nand2 nor2 nor2} [list $chain_first(write) u_regs/u_axi/_0611_ u_regs/u_axi/_0571_]]
set write_flop [take_spare $group flop]
set write_next [take_spare $group ao21]
set write_ready_q [new_net eco_write_ready_q]
set write_ready_next [new_net eco_write_ready_next]
drive $write_flop Q $write_ready_q
move_pin $chain_first(write) A $write_ready_q
move_pin $write_next A1 $old_logic(write)
move_pin $write_next A2 $inverted(write)
drive $write_next X $write_ready_next
move_pin $write_flop D $write_ready_next

# write take: both valids with the ready register, into the channel
# registers, their gate and aw_full and w_full in place of write_ready
expect u_regs/u_axi/_0611_ sg13g2_nand2b_* A_N {u_regs/u_axi/_0038_}
expect u_regs/u_axi/_0594_ sg13g2_nor4_* A [[pin_net u_regs/u_axi/w_full\$_DFFE_PP_ Q] getName]
set valids_nand [take_spare $group nand2]
set take_nor [take_spare $group nor2]
set both_valid_n [new_net eco_write_valids_n]
set write_take [new_net eco_write_take]
move_pin $valids_nand A $awvalid
move_pin $valids_nand B $wvalid
drive $valids_nand Y $both_valid_n
move_pin $take_nor A $both_valid_n
move_pin $take_nor B $inverted(write)
drive $take_nor Y $write_take
move_pin u_regs/u_axi/_0611_ A_N $write_take

# start_write also needs bus_up: NOT bvalid becomes NOT (bvalid OR NOT bus_up)
expect u_regs/u_axi/_0571_ sg13g2_and4_* B _1200_
set start_nor [take_spare $group nor2]
set write_free [new_net eco_write_start_free]
move_pin $start_nor A $bvalid
move_pin $start_nor B $bus_down
drive $start_nor Y $write_free
move_pin u_regs/u_axi/_0571_ B $write_free

# read ready register: D = read_ready AND arvalid AND NOT read_ready_q
set group [nearest_group {flop nand2 nor2 nor2} [list $chain_first(read) u_regs/u_axi/_0573_ u_regs/u_axi/rvalid\$_DFFE_PP_]]
set read_flop [take_spare $group flop]
set read_nand [take_spare $group nand2]
set read_nor [take_spare $group nor2]
set read_ready_q [new_net eco_read_ready_q]
set read_wanted_n [new_net eco_read_wanted_n]
set read_ready_next [new_net eco_read_ready_next]
drive $read_flop Q $read_ready_q
move_pin $chain_first(read) A $read_ready_q
move_pin $read_nand A $old_logic(read)

# arvalid passes a spare buffer: straight from its port buffer it held the
# register by 10 ps at the fast corner in shift mode
set arvalid_buffer [take_spare $group buf]
set arvalid_late [new_net eco_read_arvalid]
move_pin $arvalid_buffer A $arvalid
drive $arvalid_buffer X $arvalid_late
move_pin $read_nand B $arvalid_late
drive $read_nand Y $read_wanted_n
move_pin $read_nor A $read_wanted_n
move_pin $read_nor B $read_ready_q
drive $read_nor Y $read_ready_next
move_pin $read_flop D $read_ready_next

# start_read also needs bus_up
expect u_regs/u_axi/_0573_ sg13g2_nand4_* C _1204_
set start_nor [take_spare $group nor2]
set read_free [new_net eco_read_start_free]
move_pin $start_nor A $rvalid
move_pin $start_nor B $bus_down
drive $start_nor Y $read_free
move_pin u_regs/u_axi/_0573_ C $read_free

# bvalid and rvalid drive their ports straight from their registers
move_pin $chain_first(bvalid) A $bvalid
move_pin $chain_first(rvalid) A $rvalid

# bvalid's clear by bready no longer waits for bus_up
expect u_regs/u_axi/_1093_ sg13g2_o21ai_* A1 [$bus_down getName]
move_pin u_regs/u_axi/_1093_ A1 [nearest_tie_low u_regs/u_axi/_1093_]

# The four registers clear from aresetn at once. The spare flip-flops take
# the clock leaf, scan-enable net and chain place nearest them.
foreach register {u_regs/u_axi/bvalid$_DFFE_PP_ u_regs/u_axi/rvalid$_DFFE_PP_} {
  move_pin $register RESET_B $clear
}
set clock_root [clock_tree_root u_regs/u_axi/bvalid\$_DFFE_PP_]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [list $write_flop $read_flop] name {write read} {
  move_pin $flop RESET_B $clear
  move_pin $flop CLK [net_with_room $clock_root $flop clock]

  # The only scan-enable nets with room near the slave are at the top of the
  # tree, which missed shift hold by 8 ps, so a spare buffer of the
  # flip-flop's group delays them.
  regexp {^(spare_[0-9]+)_} $flop -> group
  set buffer [take_spare $group buf]
  set scan_enable_late [new_net eco_${name}_scan_enable]
  move_pin $buffer A [net_with_room $scan_enable $flop scan-enable 0]
  drive $buffer X $scan_enable_late
  move_pin $flop SCE $scan_enable_late
  join_chain $flop u_regs/u_axi/bvalid\$_DFFE_PP_
}
