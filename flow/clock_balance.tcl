# Regional clock latency balancing

set block [ord::get_db_block]
source $::env(DESIGN_FLOW_DIR)/clock_cells.tcl
set balance_sizes $::env(CLOCK_FREE_ROOT_SIZES)
set balance_stage 12.0
set changed [dict create]

# Return the clock sinks below a net, through the tree's buffers and inverters
proc branch_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Return the mean, lowest and highest clock arrival over a branch's sinks
proc branch_latency { net } {
  set sum 0.0
  set low 1e30
  set high -1e30
  set sinks [branch_sinks $net]
  foreach iterm $sinks {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if { ![string is double -strict $arrival] || $arrival > 1e6 } {
      utl::error FLW 721 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set sum [expr { $sum + $arrival }]
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 722 "Clock net [$net getName] reaches no sink."
  }
  return [list [expr { $sum / [llength $sinks] }] $low $high [llength $sinks]]
}

# Root cell of each branch: the six regional gates and the ungated buffer
set branches [dict create]
foreach region {ingress buffer host0 host1 host2 host3} {
  dict set branches $region [$block findInst u_clocks.u_${region}_gate.u_icg]
}
dict set branches ungated [$block findInst clock_free_root]
dict for {region root} $branches {
  if { $root eq "NULL" } {
    utl::error FLW 723 "No root cell for clock branch $region."
  }
}

proc root_net { root } {
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

proc report_branches { branches label } {
  dict for {region root} $branches {
    lassign [branch_latency [root_net $root]] mean low high count
    puts [format "clock balance: %-8s %-8s %5d sinks, mean %6.1f, min %6.1f, max %6.1f ps" \
      $label $region $count $mean $low $high]
  }
}

# Delay each branch toward the slowest branch's mean
# A buffer stage moves a branch by 10 to 60 ps with its size, a size of its
# root cell by a few ps. A stage that takes a branch past the slowest one is taken out
# again, so that the insertion delay stays that of the slowest branch. The
# roots share the trunk's last net, so a size chosen for one root moves the
# others, and stages and sizes are chosen again until a pass changes no root.
report_branches $branches before
estimate_parasitics -placement
set means [dict create]
dict for {region root} $branches {
  dict set means $region [lindex [branch_latency [root_net $root]] 0]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock balance: target %.1f ps" $target]
set root_sizes [dict create ICG $::env(CLOCK_GATE_SIZES) BUF $::env(CLOCK_FREE_ROOT_SIZES)]
set added 0
for { set pass 1 } { $pass <= $::env(CLOCK_BALANCE_PASSES) } { incr pass } {
  set resized 0

  # Add buffer stages while a branch lags by a stage or more
  # Each stage takes the size whose mean comes closest to the target without
  # passing it. A stage that passes it at every size is taken out again.
  dict for {region root} $branches {
    set mean [lindex [branch_latency [root_net $root]] 0]
    for { set round 1 } { $target - $mean >= $balance_stage } { incr round } {
      set net [root_net $root]
      set name clock_balance_${region}_${pass}_$round
      set buffer [buffer_loads $net [lindex $balance_sizes 0] ${name}_buffer $name]
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set best ""
      set best_mean -1e30
      foreach size $balance_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set staged [lindex [branch_latency [root_net $root]] 0]
        if { $staged <= $target + 1.0 && $staged > $best_mean } {
          set best $size
          set best_mean $staged
        }
      }
      if { $best eq "" } {
        set next [[$buffer findITerm Y] getNet]
        foreach iterm [$next getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $next
        estimate_parasitics -placement
        puts [format "clock balance: pass %d %-8s a stage of any size would pass the target, left out" $pass $region]
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      puts [format "clock balance: pass %d %-8s stage %s, mean %.1f ps" $pass $region $best $best_mean]
      set mean $best_mean
      incr added
    }
  }

  # Size each root cell for the mean closest to the target without passing it
  dict for {region root} $branches {
    set master_before [$root getMaster]
    set sizes [dict get $root_sizes [string range [[$root getMaster] getName] 0 2]]
    set best ""
    set best_mean -1e30
    foreach size $sizes {
      set master [[ord::get_db] findMaster $size]
      if { $master eq "NULL" } {
        utl::error FLW 724 "No cell $size for the root of clock branch $region."
      }
      $root swapMaster $master
      set mean [lindex [branch_latency [root_net $root]] 0]
      if { $best eq "" || ($mean <= $target + 1.0 && $mean > $best_mean) } {
        set best $master
        set best_mean $mean
      }
    }
    if { $best ne $master_before } {
      incr resized
    }
    $root swapMaster $best
    puts [format "clock balance: pass %d %-8s root %s, mean %.1f ps" $pass $region [$best getName] $best_mean]
  }

  # Stop once a pass resizes no root
  if { $pass > 1 && $resized == 0 } {
    break
  }
}

global_connect
estimate_parasitics -placement
report_branches $branches after
puts "clock balance: $added buffers added"
