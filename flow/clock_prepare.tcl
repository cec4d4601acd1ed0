# Clock tree preparation

source [file join [file dirname [info script]] region_members.tcl]

set block [ord::get_db_block]
source $::env(DESIGN_FLOW_DIR)/clock_cells.tcl

# Take the SRAM clock pins off their region net. The tree builder would put
# the macros on a tree of their own, clocked far ahead of the registers, so
# they join a register leaf once the tree stands.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 701 "Macro [$inst getName] has no clock net."
  }
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock prepare: [dict size $::sram_clock_nets] SRAM clock pins set aside"

# Core outline and row grid
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

proc find_clock_cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 702 "Clock cell $name is missing."
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 703 "[$inst getName] drives no net."
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Put a cell near a point in um; the legalizer moves it onto a site
proc put_cell { inst x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

proc pin_centre { name } {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Place each scan clock mux, and the inverter on its select, just inside the
# core above its clock pin, so that the port nets stay short
set mux_rows {core 1 pcie 4 reg 7}
dict for {root row} $mux_rows {
  set mux [find_clock_cell u_clocks.u_${root}_mux.u_clock_ao]
  lassign [pin_centre clk_$root] pin_x pin_y
  set y [expr { $core_y0 + $row * $row_height }]
  put_cell $mux $pin_x $y
  set select_driver [driver_of [[$mux findITerm A2] getNet]]
  if { $select_driver ne "" && [$select_driver findITerm A] ne "NULL" } {
    put_cell $select_driver [expr { $pin_x + 2.0 }] $y
  }
  puts [format "clock prepare: %s at %.2f %.2f" [$mux getName] $pin_x $y]
}

# Buffer scan_clk at its pin, ahead of the three muxes that now sit beside it
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_buffer [buffer_loads $scan_net BUFx4_ASAP7_75t_L scan_clk_port_buffer scan_clk_port]
lassign [pin_centre scan_clk] pin_x pin_y
put_cell $scan_buffer $pin_x [expr { $core_y0 + 2 * $row_height }]

# Hub at the middle of the macro block's east face
set hub_x [expr { $core_x0 + [lindex $::env(MACRO_BLOCK_X) 1] + 1.0 }]
set hub_y [expr { $core_y0 + $core_height / 2.0 }]

# Stack the six regional gates at the hub, each with its enable register
# beside it, so that the gates share one trunk net and each enable has no
# wire to cross
# The RTL's gate is a small one. The strongest gate drives the regional
# tree's first wire, which takes about 20 ps off every region, and the
# balancing step may size it down again.
set regions {ingress buffer host0 host1 host2 host3}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUILD)]
set gates {}
set index 0
foreach region $regions {
  set gate [find_clock_cell u_clocks.u_${region}_gate.u_icg]
  $gate swapMaster $gate_master
  lappend gates $gate
  set y [expr { $hub_y + ($index - 3) * $row_height }]
  put_cell $gate $hub_x $y
  set cell [driver_of [[$gate findITerm ENA] getNet]]
  set offset 3.0
  while { $cell ne "" && [regexp {^(BUF|INV)} [[$cell getMaster] getName]] } {
    put_cell $cell [expr { $hub_x + $offset }] $y
    set offset [expr { $offset + 1.5 }]
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  if { $cell eq "" || ![regexp {clock_on} [$cell getName]] } {
    utl::error FLW 704 "The enable of [$gate getName] comes from no enable register."
  }
  put_cell $cell [expr { $hub_x + $offset }] $y
  incr index
}

# Trunk from the core mux to the hub
# The first buffer stands beside the mux, because the mux is too weak for a
# long wire, and the others at most CLOCK_TRUNK_SPACING apart up from the
# clock pin and across to the hub. The trunk's last net feeds the six gates and the buffer
# of the ungated branch, and nothing else.
set core_mux [find_clock_cell u_clocks.u_core_mux.u_clock_ao]
set root_net [output_net $core_mux]
lassign [pin_centre clk_core] pin_x pin_y
set mux_y [expr { $core_y0 + [dict get $mux_rows core] * $row_height }]
set rise [expr { $hub_y - $mux_y }]
set run [expr { abs($pin_x - $hub_x) }]
set length [expr { $rise + $run }]
set stages [expr { int(ceil($length / $::env(CLOCK_TRUNK_SPACING))) }]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set loads {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
set net $root_net
for { set stage 0 } { $stage <= $stages } { incr stage } {
  set distance [expr { max(1.0, $length * $stage / $stages) }]
  if { $distance <= $rise } {
    set x $pin_x
    set y [expr { $mux_y + $distance }]
  } else {
    set x [expr { $pin_x + ($hub_x > $pin_x ? 1 : -1) * ($distance - $rise) }]
    set y $hub_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
  set next [odb::dbNet_create $block clock_trunk_$stage]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  put_cell $buffer [expr { $x - 2.0 }] $y
  set net $next
  puts [format "clock prepare: trunk buffer %d at %.2f %.2f" $stage $x $y]
}
set hub_net $net

# Move the gates to the hub net and the ungated sinks to a branch of their own
set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_free_root]
set free_net [odb::dbNet_create $block clock_free]
$free_net setSigType CLOCK
[$free_buffer findITerm A] connect $hub_net
[$free_buffer findITerm Y] connect $free_net
put_cell $free_buffer [expr { $hub_x + 6.0 }] $hub_y
set free_count 0
foreach iterm $loads {
  $iterm disconnect
  if { [lsearch -exact $gates [$iterm getInst]] >= 0 } {
    $iterm connect $hub_net
  } else {
    $iterm connect $free_net
    incr free_count
  }
}
puts "clock prepare: [llength $gates] gates on [$hub_net getName], $free_count ungated sinks on [$free_net getName]"
global_connect
detailed_placement

# Hold the trunk, the gates and their enable registers where they stand
foreach inst [concat [list $core_mux $free_buffer] $gates] {
  $inst setPlacementStatus FIRM
}
for { set stage 0 } { $stage <= $stages } { incr stage } {
  [$block findInst clock_trunk_buffer_$stage] setPlacementStatus FIRM
}

# Route the trunk on wide M6 and M7 wires
# The layers' width table allows 0.16 um as the first width above the
# minimum, with 0.072 um of spacing. The router draws any other width at the
# minimum (DRT-9973), which left the trunk of runs R5 and R7 at five times
# the resistance that was meant.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
for { set stage 0 } { $stage <= $stages } { incr stage } {
  assign_ndr -ndr clock_trunk -net clock_trunk_$stage
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

# Build trees only under the gates, on the ungated branch and on the other
# two clocks. The trunk is left as placed above.
set tree_nets [list [$free_net getName]]
foreach gate $gates {
  lappend tree_nets [[output_net $gate] getName]
}
foreach root {pcie reg} {
  lappend tree_nets [[output_net [find_clock_cell u_clocks.u_${root}_mux.u_clock_ao]] getName]
}
puts "clock prepare: trees on $tree_nets"

# Size the trees for clock wires on M5. The platform's default clock wire
# has the resistance of the thin lower layers, which deepens every tree.
set_wire_rc -clock -layer M5

# Build with LVT buffers, and keep the clock gates and muxes as they are
set ::env(CTS_ARGS) [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -no_gate_clones \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets $tree_nets]

# Lift the host bands for the tree builder; the next legalization puts them back
lift_bands
