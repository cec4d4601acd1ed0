# Clock tree completion and timing repair

set block [ord::get_db_block]

# Return the first cell above a clock net that is not a buffer or inverter
proc clock_source_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give each SRAM clock pin a buffer of its own, fed from the net that feeds
# the region's leaf buffer nearest to the pin. The buffer stands in for that
# leaf, so the macro sees the same stages as the registers. It is a large
# buffer beside the pin, because the macro's clock pin loads it with 25 fF.
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source [clock_source_of $net]
  if { $source eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL" } {
      dict set leaves [$source getName] [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {name region_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set region [clock_source_of [$block findNet $region_net]]
  if { $region eq "" || ![dict exists $leaves [$region getName]] } {
    utl::error FLW 711 "No register leaf found for SRAM $name."
  }
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf_buffer ""
  set best_distance 1e30
  foreach leaf [dict values [dict get $leaves [$region getName]]] {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set leaf_buffer $leaf
      set best_distance $distance
    }
  }
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set sram_net [odb::dbNet_create $block "${name}_clock"]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_master "${name}_clock_buffer"]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock finish: %s on %s from %s, beside %s" $name [$buffer getName] [$feed_net getName] [$leaf_buffer getName]]
}

# Swap every cell on the clock paths to SLVT
# The clock cells are a few hundred of some hundred thousand, and SLVT took
# 18% off the insertion delay in run K3. Paths are followed from the clock
# pins through buffers, gates and muxes to the registers and macros.
set pending {}
foreach port {clk_core clk_pcie clk_reg scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
set swapped 0
while { [llength $pending] } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [dict exists $seen [$inst getName]] || [$master getType] eq "BLOCK"
         || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      set twin $master
    } elseif { ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] } {
      utl::error FLW 712 "Clock cell [$inst getName] of [$master getName] has no SLVT twin."
    } else {
      set twin [[ord::get_db] findMaster ${stem}SL]
      if { $twin eq "NULL" } {
        utl::error FLW 713 "No cell ${stem}SL for clock cell [$inst getName]."
      }
      $inst swapMaster $twin
      incr swapped
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "clock finish: $swapped clock cells swapped to SLVT"
detailed_placement

# Report the tree before repair
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Time the built tree with port budgets against the mean register arrival
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Match the regional latencies
source $::env(DESIGN_FLOW_DIR)/clock_balance.tcl

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
