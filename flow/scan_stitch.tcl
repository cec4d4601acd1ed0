# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr { double([$core yMin]) / $dbu }]

# Return the output pin that drives a net, or an empty string
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Return the functional clock port behind a clock net, walking up through
# gates, buffers and inverters to the scan clock mux on that port
proc clock_port_of { net } {
  set start [$net getName]
  if { [info exists ::clock_port_cache($start)] } {
    return $::clock_port_cache($start)
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      utl::error FLW 601 "Clock net [$net getName] behind $start has no driver."
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        if { [$bterm getName] in $::functional_clocks } {
          set ::clock_port_cache($start) [$bterm getName]
          return [$bterm getName]
        }
      }
      if { [[$iterm getMTerm] getName] in {CLK A} } {
        set next [$iterm getNet]
      }
    }
    if { $next eq "" } {
      utl::error FLW 602 "Clock net $start leads to [[$driver getInst] getName], which has no clock input."
    }
    set net $next
  }
  utl::error FLW 603 "Clock net $start reaches no clock port."
}

# Return the regional clock gate above a flop's clock net, or ungated
proc clock_region_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ungated
    }
    set inst [$driver getInst]
    if { [regexp {^u_clocks\W+u_(\w+)_gate\W} [$inst getName] -> region] } {
      return $region
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

proc centre_of { inst } {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Order units as a snake through bands of the given height, going north or
# south and turning at the end of each band. A unit is {name x y}.
proc snake_order { units band north } {
  if { [llength $units] == 0 } {
    return {}
  }
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr { int(floor([lindex $unit 2] / $band)) }] $unit
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if { !$north } {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr { !$eastward }]
  }
  return $order
}

# Collect the scan flops by clock domain
set ::functional_clocks {clk_core clk_pcie clk_reg}
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  # Spare flops stay out of the chains, with every input tied low
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [regexp {^DFF} $master] } {
    utl::error FLW 604 "Flop [$inst getName] ($master) was not swapped for a scan flop."
  }
  if { ![regexp {^SDF[HL]x} $master] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    utl::error FLW 605 "Scan flop [$inst getName] has no clock."
  }
  dict lappend flops [clock_port_of $clock_net] $inst
}
dict for {clock insts} $flops {
  puts [format "scan stitch: %6d flops on %s" [llength $insts] $clock]
}
foreach clock $::functional_clocks {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 606 "No scan flops on $clock."
  }
}

# Keep each synchronizer's first stage directly ahead of its second, so
# that no chain ends on a first stage and the first stage feeds nothing but
# the next flop of its synchronizer
proc stage_key { name } {
  regsub {\$.*$} $name {} name
  regsub {(sync|reset)_stage[12]} $name {\1_stage} name
  return $name
}
set second_stages [dict create]
foreach inst [concat {*}[dict values $flops]] {
  if { [regexp {(sync|reset)_stage2} [$inst getName]] } {
    dict set second_stages [stage_key [$inst getName]] $inst
  }
}
set units [dict create]
set paired 0
dict for {clock insts} $flops {
  foreach inst $insts {
    set name [$inst getName]
    if { [regexp {(sync|reset)_stage2} $name] } {
      continue
    }
    set members [list $inst]
    if { [regexp {(sync|reset)_stage1} $name] } {
      set key [stage_key $name]
      if { ![dict exists $second_stages $key] } {
        utl::error FLW 607 "Synchronizer first stage $name has no second stage."
      }
      set second [dict get $second_stages $key]
      if { [clock_port_of [[$second findITerm CLK] getNet]] ne $clock } {
        utl::error FLW 608 "Synchronizer stages of $key are on different clocks."
      }
      lappend members $second
      dict unset second_stages $key
      incr paired
    }
    lassign [centre_of $inst] x y
    dict lappend units $clock [list $members $x $y]
  }
}
if { [dict size $second_stages] > 0 } {
  utl::error FLW 609 "Synchronizer second stages without a first: [dict keys $second_stages]"
}
puts "scan stitch: $paired synchronizers kept in stage order"

# Split clk_core into chains of equal flop count, region by region, and
# each region into vertical stripes. A link between two regions is timed
# across two unshared trees and needs hold buffers, so a chain changes
# region at most where its count runs over. Each region's part of a chain
# runs north through the west half of its stripe and back south through
# the east half.
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr chain_count
  }
}
set core_chains [expr { $chain_count - 1 }]
set band 1.5

set region_units [dict create]
foreach region {ingress buffer ungated host0 host1 host2 host3} {
  dict set region_units $region {}
}
foreach unit [dict get $units clk_core] {
  set region [clock_region_of [[[lindex $unit 0 0] findITerm CLK] getNet]]
  if { ![dict exists $region_units $region] } {
    utl::error FLW 615 "Flop [[lindex $unit 0 0] getName] is in no known clock region ($region)."
  }
  dict lappend region_units $region [concat $unit [list $region]]
}
set core_units {}
dict for {region members} $region_units {
  puts [format "scan stitch: %6d units in clk_core region %s" [llength $members] $region]
  lappend core_units {*}[lsort -real -index 1 $members]
}
set core_flops [llength [dict get $flops clk_core]]
set chains {}
set taken 0
set index 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set target [expr { round(double($core_flops) * ($chain + 1) / $core_chains) }]
  set stripe {}
  while { $index < [llength $core_units] && ($taken < $target || [llength $stripe] == 0) } {
    set unit [lindex $core_units $index]
    lappend stripe $unit
    incr taken [llength [lindex $unit 0]]
    incr index
  }
  set order {}
  set parts [dict create]
  foreach unit $stripe {
    dict lappend parts [lindex $unit 3] $unit
  }
  dict for {region part} $parts {
    set part [lsort -real -index 1 $part]
    set half [expr { [llength $part] / 2 }]
    lappend order {*}[snake_order [lrange $part 0 [expr { $half - 1 }]] $band 1] \
      {*}[snake_order [lrange $part $half end] $band 0]
  }
  lappend chains [list clk_core $order]
}

# Put clk_reg's flops at the head of the last chain, north of the east
# strip, then clk_pcie's from north to south
set reg_order [snake_order [dict get $units clk_reg] $band 0]
set pcie_order [snake_order [dict get $units clk_pcie] $band 0]
lappend chains [list clk_pcie [concat $reg_order $pcie_order]]

# Return the net of an output pin, making one if the pin has none
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_near { inst x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if { $buffer_master eq "NULL" || $latch_master eq "NULL" } {
  utl::error FLW 610 "Scan buffer or lock-up latch cell is not in the libraries."
}

# Stitch each chain from its scan_in buffer to its scan_out buffer. Every
# SDFH drives QN only, so each link inverts, which the shift simulation
# counts from the chain file. The file names instances as in the netlist,
# without the escapes of the database.
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set chain_handle [open $chain_file w]
puts $chain_handle [join {chain position instance cell kind clock} "\t"]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] domain order
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if { $in_term eq "NULL" || $out_term eq "NULL" } {
    utl::error FLW 611 "Scan ports of chain $chain are missing."
  }
  lassign [$in_term getFirstPinLocation] ok in_x in_y
  set pin_x [expr { double($in_x) / $dbu }]

  # Buffer the scan input
  set in_net [$in_term getNet]
  if { [llength [$in_net getITerms]] > 0 } {
    utl::error FLW 613 "scan_in\[$chain\] already has loads."
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  connect_pin $in_buffer A $in_net
  place_near $in_buffer $pin_x [expr { $core_y0 + 0.3 }]

  # Drive the chain from a second buffer beside the port buffer
  # A chain's first flop can stand far from its pin, because the chains
  # follow the clock regions. Repair leaves the port buffer's net alone, so
  # the long wire hangs on this buffer, where repair can mend its slew and
  # hold.
  set drive_buffer [odb::dbInst_create $block $buffer_master "scan_in_drive_$chain"]
  connect_pin $drive_buffer A [output_net $in_buffer Y]
  place_near $drive_buffer $pin_x [expr { $core_y0 + 0.3 }]
  set previous [output_net $drive_buffer Y]

  set position 0
  set flop_count 0
  set previous_clock ""
  foreach unit $order {
    foreach inst [lindex $unit 0] {
      set clock [clock_port_of [[$inst findITerm CLK] getNet]]

      # Hold the chain across the clk_reg to clk_pcie step with a lock-up
      # latch on clk_reg, open while that clock is low
      if { $previous_clock eq "clk_reg" && $clock ne "clk_reg" } {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        connect_pin $latch D $previous
        connect_pin $latch CLK [[$last_flop findITerm CLK] getNet]
        lassign [centre_of $last_flop] x y
        place_near $latch $x $y
        puts $chain_handle [join [list $chain $position [plain_name $latch] [$latch_master getName] latch clk_reg] "\t"]
        incr position
        set previous [output_net $latch Q]
      }

      connect_pin $inst SI $previous
      puts $chain_handle [join [list $chain $position [plain_name $inst] [[$inst getMaster] getName] flop $clock] "\t"]
      incr position
      incr flop_count
      set previous [output_net $inst QN]
      set previous_clock $clock
      set last_flop $inst
    }
  }

  # Buffer the scan output in place of its tie cell
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { [[$tie getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} } {
      utl::error FLW 614 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  connect_pin $out_buffer A $previous
  connect_pin $out_buffer Y $out_net
  lassign [$out_term getFirstPinLocation] ok out_x out_y
  place_near $out_buffer [expr { double($out_x) / $dbu }] [expr { $core_y0 + 0.3 }]

  lappend lengths $flop_count
  puts [format "scan stitch: chain %2d on %-8s %5d flops" $chain $domain $flop_count]
}
close $chain_handle

# Check the balance of the clk_core chains
set core_lengths [lrange $lengths 0 [expr { $core_chains - 1 }]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set mean [expr { double([tcl::mathop::+ {*}$core_lengths]) / $core_chains }]
set spread [expr { 100.0 * ($longest - $shortest) / $mean }]
puts [format "scan stitch: clk_core chains %d to %d flops, spread %.1f%% of the mean" $shortest $longest $spread]
if { $spread > 10.0 } {
  utl::error FLW 612 "clk_core chains differ by more than 10% of their mean length."
}
puts "scan stitch: chain order in $chain_file"

# The new buffers and latches join the supply nets by the rules that the
# power grid script set up
global_connect

# Keep timing repair from taking out the port buffers
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  [$block findInst "scan_in_buffer_$chain"] setDoNotTouch 1
  [$block findInst "scan_out_buffer_$chain"] setDoNotTouch 1
}
