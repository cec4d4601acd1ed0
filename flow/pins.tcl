# Pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set ::die_x0 [expr { double([$die xMin]) / $dbu }]
set ::die_y0 [expr { double([$die yMin]) / $dbu }]
set ::die_x1 [expr { double([$die xMax]) / $dbu }]
set ::die_y1 [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

set ::port_names {}
foreach bterm [$block getBTerms] {
  lappend ::port_names [$bterm getName]
}
set ::placed_ports {}

# Return the bits of a bus, lowest first, or a scalar port
proc ports_of { name } {
  set bits {}
  foreach port $::port_names {
    if { $port eq $name } {
      return [list $port]
    }
    if { [regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name } {
      lappend bits [list $index $port]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 511 "No port matches $name."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly along one edge, in list order (south to north on the
# west and east edges, west to east on the north and south edges)
proc place_edge_pins { pins edge from to } {
  set step [expr { ($to - $from) / [llength $pins] }]
  set layer [expr { $edge in {west east} ? "M4" : "M5" }]
  set i 0
  foreach pin $pins {
    set along [expr { $from + ($i + 0.5) * $step }]
    switch $edge {
      west { set location [list $::die_x0 $along] }
      east { set location [list $::die_x1 $along] }
      south { set location [list $along $::die_y0] }
      north { set location [list $along $::die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_ports $pin
    incr i
  }
}

# Place ingress on the west edge in bit order, the low half of the data south
# of the middle and the high half and the unused keep bits north of it, with
# the controls at the middle, level with the middle channel of the macro block
set middle_y [expr { ($core_y0 + $core_y1) / 2.0 }]
set control_pins [concat [ports_of ing_tvalid] [ports_of ing_tready] [ports_of ing_tlast]]
place_edge_pins [lrange [ports_of ing_tdata] 0 255] west $core_y0 [expr { $middle_y - 1.0 }]
place_edge_pins $control_pins west [expr { $middle_y - 1.0 }] [expr { $middle_y + 1.0 }]
place_edge_pins [concat [lrange [ports_of ing_tdata] 256 511] [ports_of ing_tkeep]] west \
  [expr { $middle_y + 1.0 }] $core_y1

# Place each host's DMA and credit ports in its band of the east edge,
# host 0 northmost
set band [expr { ($core_y1 - $core_y0) / 4.0 }]
foreach host {0 1 2 3} {
  set pins [concat \
    [ports_of dma${host}_tdata] [ports_of dma${host}_tkeep] \
    [ports_of dma${host}_tlast] [ports_of dma${host}_tuser] \
    [ports_of dma${host}_tvalid] [ports_of dma${host}_tready] \
    [ports_of crd${host}_tready] [ports_of crd${host}_tvalid] \
    [ports_of crd${host}_tdata]]
  set top [expr { $core_y1 - $host * $band }]
  place_edge_pins $pins east [expr { $top - $band }] $top
}

# Place the register port on the north edge over the middle of the east strip
set east_strip_x0 [expr { $core_x0 + [lindex $::env(MACRO_BLOCK_X) 1] }]
set east_strip_width [expr { $::die_x1 - $east_strip_x0 }]
set register_pins [concat \
  [ports_of reg_req] [ports_of reg_write] [ports_of reg_addr] [ports_of reg_wdata] \
  [ports_of reg_ack] [ports_of reg_rdata]]
place_edge_pins $register_pins north \
  [expr { $east_strip_x0 + 0.2 * $east_strip_width }] \
  [expr { $east_strip_x0 + 0.8 * $east_strip_width }]

# Place clocks, resets and the scan controls at the middle of the south edge,
# with clk_core in the centre
set middle [expr { ($::die_x0 + $::die_x1) / 2.0 }]
set clock_pins [concat \
  [ports_of scan_mode] [ports_of rst_reg_n] [ports_of clk_reg] [ports_of rst_pcie_n] \
  [ports_of clk_pcie] [ports_of clk_core] [ports_of scan_clk] [ports_of rst_core_n] \
  [ports_of scan_en]]
set clock_pitch 1.08
set clock_span [expr { [llength $clock_pins] * $clock_pitch }]
place_edge_pins $clock_pins south \
  [expr { $middle - $clock_span / 2.0 }] [expr { $middle + $clock_span / 2.0 }]

# Place the scan chain ends in pairs along the rest of the south edge, chains
# 0 to 7 west of the clock pins and 8 to 15 east of them
set scan_in [ports_of scan_in]
set scan_out [ports_of scan_out]
set chains [llength $scan_in]
set keep_clear 10.0
set half [expr { $chains / 2 }]
set west_pairs {}
set east_pairs {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set pair [list [lindex $scan_in $chain] [lindex $scan_out $chain]]
  if { $chain < $half } {
    lappend west_pairs {*}$pair
  } else {
    lappend east_pairs {*}$pair
  }
}
place_edge_pins $west_pairs south $core_x0 [expr { $middle - $keep_clear }]
place_edge_pins $east_pairs south [expr { $middle + $keep_clear }] [expr { $::die_x1 - $core_x0 }]

# Fail on a port that no rule above placed
set unplaced {}
foreach port $::port_names {
  if { $port ni $::placed_ports } {
    lappend unplaced $port
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 512 "Ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: [llength $::placed_ports] ports placed"
