# Slew limits on the routed wires
#
# The repairs judge slew on wires that the placement or the global route
# estimates, and a routed wire can come out longer. In run R17 a delay cell
# of the hold repair (HB1xp67) drove 72 um of routed wire to an SRAM data
# pin, and its output slew at SS was 326 ps on the sign-off's extraction,
# over the library's 320 ps. After detailed routing, this step extracts the
# routed wires with the platform's rules, and a cell that drives a pin over
# its slew limit takes the master of the next faster threshold voltage with
# the same footprint (R to L to SL) in place. No cell and no wire moves, so
# the routing stays as it is. A pin over its limit whose driver has no
# faster master, is dont_touch or is an input port stops the flow, before
# any cell of that round is changed.

set route_slew_rounds 3

# The timer reads the extraction back from a SPEF, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set route_slew_spef $::env(RESULTS_DIR)/5_2_route_slew.spef
write_spef $route_slew_spef
read_spef $route_slew_spef

# Return the pins over their slew limit as {pin limit slew}
proc route_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
      utl::error FLW 741 "route slew: cannot read the slew report line '$line'"
    }
    lappend found [list $pin $limit $slew]
  }
  return $found
}

# Return the instance that drives the net of a pin or port, or NULL where
# an input port drives it
proc route_slew_driver { name } {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if { $slash < 0 } {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 742 "route slew: no pin or port $name"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 743 "route slew: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" } {
      utl::error FLW 744 "route slew: no pin $name"
    }
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return NULL
    }
  }
  utl::error FLW 745 "route slew: no driver of $name"
}

# Return the faster master of the same footprint, or NULL
proc route_slew_faster { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0
       && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0 } {
    return NULL
  }
  set candidate [[ord::get_db] findMaster $faster]
  if { $candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]
       || [$candidate getHeight] != [$master getHeight] } {
    return NULL
  }
  return $candidate
}

set route_slew_swapped 0
for { set round 1 } { $round <= $route_slew_rounds } { incr round } {
  set violators [route_slew_violators]
  puts "route slew: round $round, [llength $violators] pins over their limit"
  if { [llength $violators] == 0 } {
    break
  }
  set drivers [dict create]
  set stuck {}
  foreach violator $violators {
    lassign $violator pin limit slew
    set inst [route_slew_driver $pin]
    if { $inst eq "NULL" } {
      lappend stuck "$pin ($slew ps, limit $limit, driven by an input port)"
      continue
    }
    dict set drivers [$inst getName] [list $pin $limit $slew]
  }
  set swaps {}
  dict for {name entry} $drivers {
    lassign $entry pin limit slew
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    if { [$inst isDoNotTouch] } {
      lappend stuck "$pin ($slew ps, limit $limit, driven by $name, [$master getName], dont_touch)"
      continue
    }
    set faster [route_slew_faster $master]
    if { $faster eq "NULL" } {
      lappend stuck "$pin ($slew ps, limit $limit, driven by $name, [$master getName])"
      continue
    }
    lappend swaps [list $inst $faster "$pin at $slew ps (limit $limit): $name [$master getName] to [$faster getName]"]
  }
  # Change nothing where a pin cannot be mended
  if { [llength $stuck] } {
    utl::error FLW 746 "route slew: cannot mend [llength $stuck] pins, whose drivers have no faster master of\
      the same footprint, are dont_touch or are input ports, such as [join [lrange $stuck 0 2] {; }]"
  }
  foreach swap $swaps {
    lassign $swap inst faster text
    puts "route slew: $text"
    $inst swapMaster $faster
    incr route_slew_swapped
  }
}
set violators [route_slew_violators]
if { [llength $violators] } {
  utl::error FLW 747 "route slew: [llength $violators] pins over their limit after $route_slew_rounds rounds, first [lindex $violators 0]"
}
puts "route slew: $route_slew_swapped cells swapped in place, no pin over its slew limit on the routed extraction"
report_worst_slack -max
report_worst_slack -min
