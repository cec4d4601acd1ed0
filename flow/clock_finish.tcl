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
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
