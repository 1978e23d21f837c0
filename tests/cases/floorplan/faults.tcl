# One fault, named by FAULT, planted in a placed layout for the floorplan check to find

foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc macro {name} { $::block findInst $name }

proc move_pin {name x0 y0 x1 y1} {
  set pin [lindex [[$::block findBTerm $name] getBPins] 0]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$::block findBTerm $name]]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the scan input or lockup latch that a net feeds, through buffers
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $::env(LOCKUP_CELL))} { return $iterm }
    if {[string match sg13g2_buf* $master]} {
      set found [scan_sink [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

switch $::env(FAULT) {
  outline {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 40000}] [$die yMax]]
  }
  halo {
    set inst [macro u_od/u_table_g/u_ram]
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst 2000 2000 2000 2000
  }
  keep_out {
    set box [[macro u_sm/u_pointers/u_ptr/u_ram] getBBox]
    foreach inst [$block getInsts] {
      if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 7560}]
        break
      }
    }
  }
  orientation {
    set inst [macro u_enc/u_linebuf/u_bank1/u_ram]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
  }
  pin_side {
    set die [$block getDieArea]
    move_pin {pix_in_data[0]} 500000 [expr {[$die yMax] - 1000}] 500200 [$die yMax]
  }
  bit_order {
    set low [pin_box {mem_wr_data[3]}]
    set high [pin_box {mem_wr_data[4]}]
    move_pin {mem_wr_data[3]} {*}$high
    move_pin {mem_wr_data[4]} {*}$low
  }
  supply_tap {
    odb::dbBPin_destroy [lindex [[$block findBTerm VDD] getBPins] 0]
  }
  chain_break {
    set flop [[scan_sink [[$block findBTerm {scan_in[3]}] getNet]] getInst]
    [$flop findITerm SCD] disconnect
  }
  chain_balance {
    # the first 100 flip-flops of chain 0 are left out of it
    set net [[$block findBTerm {scan_in[0]}] getNet]
    set first [scan_sink $net]
    set sink $first
    for {set i 0} {$i < 100} {incr i} {
      set sink [scan_sink [[[$sink getInst] findITerm Q] getNet]]
    }
    $first disconnect
    $sink disconnect
    $sink connect $net
  }
  lockup {
    set latch [$block findInst scan_lockup_0_0]
    set into [[$latch findITerm D] getNet]
    set out [scan_sink [[$latch findITerm Q] getNet]]
    odb::dbInst_destroy $latch
    $out disconnect
    $out connect $into
  }
  spare_in_use {
    # an unused spare flip-flop clocked like the first register of chain 0 but left off the chains
    set clock [[[[scan_sink [[$block findBTerm {scan_in[0]}] getNet]] getInst] findITerm CLK] getNet]
    foreach inst [$block getInsts] {
      if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
      if {![string match $::env(SCAN_FLOP_TO)* [[$inst getMaster] getName]]} continue
      set tie [[[$inst findITerm CLK] getNet] getName]
      if {[string match spare_*_tie_* $tie]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock
        break
      }
    }
    if {![info exists pin]} {
      puts "faults: no unused spare flip-flop"
      exit 1
    }
  }
  default {
    puts "faults: no fault [set ::env(FAULT)]"
    exit 1
  }
}

write_def $::env(OUT)
