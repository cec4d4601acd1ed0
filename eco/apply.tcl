# ECO patch and repair

# Read both corners and the released layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH_TCL)

# Index instances and nets by their names without escapes
# The database escapes the brackets of some names, and the patch and the
# chain list give every name plain.
proc plain { name } {
  return [string map {\\ {}} $name]
}

# Escape the brackets of a new register's name as the released netlist's are
# A bracket left bare reads as a bus bit in the DEF, and extraction then
# loses the register's pins.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}
set inst_index [dict create]
foreach inst [$block getInsts] {
  dict set inst_index [plain [$inst getName]] $inst
}
set net_index [dict create]
foreach net [$block getNets] {
  dict set net_index [plain [$net getName]] $net
}

proc eco_inst { name } {
  if { ![dict exists $::inst_index $name] } {
    error "ECO instance $name is not in the database."
  }
  return [dict get $::inst_index $name]
}

proc eco_net { name } {
  if { ![dict exists $::net_index $name] } {
    error "ECO net $name is not in the database."
  }
  return [dict get $::net_index $name]
}

proc eco_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "Instance [$inst getName] has no pin $pin."
  }
  return $iterm
}

# Time the released layout on the sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco: released layout on the sign-off's parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set start_hold [sta::worst_slack -min]

# Keep the start state of every instance
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_status] instances in the released layout"

# Create the new nets
foreach name $eco_new_nets {
  if { [dict exists $net_index $name] } {
    error "ECO net $name exists already."
  }
  dict set net_index $name [odb::dbNet_create $block $name]
}

# Create the new logic cells
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "Master $master_name of $name is not in the libraries."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [eco_iterm $inst $pin] connect [eco_net $net]
  }
  lappend new_insts $inst
}

# Create the new registers as scan flops on their sibling's clock leaf
# Each takes its sibling's clock net and scan enable net, so it joins the
# same regional gate and clock leaf without a new clock cell. SI takes the
# flop's own QN until the restitch below.
source $::env(DESIGN_FLOW_DIR)/scan_cells.tcl
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name pins sibling_name
  set master [$db findMaster [scan_twin $master_name]]
  if { $master eq "NULL" } {
    error "Scan twin of $master_name is not in the libraries."
  }
  set sibling [eco_inst $sibling_name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  [eco_iterm $inst D] connect [eco_net [dict get $pins D]]
  [eco_iterm $inst QN] connect [eco_net [dict get $pins QN]]
  [eco_iterm $inst SI] connect [eco_net [dict get $pins QN]]
  [eco_iterm $inst CLK] connect [[eco_iterm $sibling CLK] getNet]
  [eco_iterm $inst SE] connect [[eco_iterm $sibling SE] getNet]
  lappend new_insts $inst
  lappend new_flops $inst
}

# Move the changed endpoints to the patch
set changed_nets [dict create]
foreach entry $eco_rewire {
  lassign $entry name pin net_name
  set iterm [eco_iterm [eco_inst $name] $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}
puts "eco: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $eco_rewire] pins rewired"

# Remove the cells that the patch replaces
set removed 0
foreach name $eco_removed {
  odb::dbInst_destroy [eco_inst $name]
  incr removed
}
set dropped_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: $removed cells removed, $dropped_nets nets left without pins removed"

# Rename the registers that the new synthesis names differently
# Their enable or reset moved into the logic, and the equivalence checks
# pair registers by name.
set renamed_names [dict create]
foreach entry $eco_renamed {
  lassign $entry old_name new_name
  set inst [eco_inst $old_name]
  set old_db_name [$inst getName]
  set new_db_name [db_name $new_name]
  $inst rename $new_db_name
  dict set start_status $new_db_name [dict get $start_status $old_db_name]
  dict unset start_status $old_db_name
  dict unset inst_index $old_name
  dict set inst_index $new_name $inst
  dict set renamed_names $old_name $new_name
}
puts "eco: [dict size $renamed_names] registers renamed"

# Isolate the new loads of each reused net behind a buffer
# A reused old net often drives a path that the release closed, and the
# patch's loads on it would slow that path. A buffer takes them, so the old
# net gains one input.
set patch_cells [dict create]
foreach inst $new_insts {
  dict set patch_cells [$inst getName] 1
}
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
if { $isolation_master eq "NULL" } {
  error "Isolation buffer $::env(ECO_ISOLATION_BUFFER) is not in the libraries."
}
set isolated 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [string match "$::env(ECO_PREFIX)*" [$net getName]] } {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $patch_cells [[$iterm getInst] getName]]
         && [[$iterm getMTerm] getName] ni {SI SE CLK} } {
      lappend new_loads $iterm
    }
  }
  if { [llength $new_loads] < $::env(ECO_ISOLATION_LOADS) } {
    continue
  }
  set name $::env(ECO_PREFIX)isolation_$isolated
  set buffer [odb::dbInst_create $block $isolation_master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  dict set net_index ${name}_net $buffered
  [eco_iterm $buffer A] connect $net
  [eco_iterm $buffer Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_insts $buffer
  incr isolated
}
puts "eco: $isolated reused nets give their new loads to a buffer"

# Place each new cell at the mean of the pins it connects to
# Placed neighbours count first, and cells that reach only new cells take
# the mean of those once they have a place.
proc neighbour_mean { inst placed } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      lassign [$other getAvgXY] found x y
      if { !$found } {
        lassign [$other_inst getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set unplaced $new_insts
set wanted [dict create]
for { set pass 0 } { $pass < 20 && [llength $unplaced] > 0 } { incr pass } {
  set left {}
  foreach inst $unplaced {
    set point [neighbour_mean $inst $placed]
    if { $point eq {} } {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set wanted [$inst getName] $point
    dict set placed [$inst getName] 1
  }
  set unplaced $left
}
if { [llength $unplaced] > 0 } {
  error "[llength $unplaced] new cells reach no placed cell."
}

# Legalize the new cells with every start cell locked
proc lock_start_cells { start_status } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start_status [$inst getName]] && [$inst isPlaced] } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells { start_status } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $start_status $name] } {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

# The start cells stay locked through the repair as well, because the
# repair's own legalizer otherwise shifts neighbours of the cells it sizes.
remove_fillers
lock_start_cells $start_status
detailed_placement
check_placement -verbose

# Record where each new cell was wanted and where it was legalized
set places_file [open $::env(ECO_PLACES) w]
puts $places_file "instance\tstep\twanted_x\twanted_y\tplaced_x\tplaced_y"
proc record_places { file step points } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name point} $points {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    lassign $point wx wy
    puts $file [join [list $name $step [expr {double($wx) / $dbu}] [expr {double($wy) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] "\t"]
  }
}
record_places $places_file patch $wanted

# Move each new flop to the nearest clock leaf of its sibling's gate
# The sibling's own leaf would take every new flop of a register group and
# slow its clock edge, so each leaf under the same regional gate takes at
# most ECO_LEAF_SINKS new flops, the nearest leaf first.
proc leaf_nets_under { gate_net } {
  set leaves {}
  set pending [list $gate_net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set has_flop 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        set has_flop 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $has_flop } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc gate_net_of { clock_net } {
  set net $clock_net
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $net
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
  error "Clock net [$clock_net getName] has no gate within 20 stages."
}

proc net_centre { net } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr { $sum_x / max($count, 1) }] [expr { $sum_y / max($count, 1) }]]
}

set leaf_added [dict create]
set leaf_cache [dict create]
foreach flop $new_flops {
  set clock_iterm [eco_iterm $flop CLK]
  set gate_net [gate_net_of [$clock_iterm getNet]]
  set gate_name [$gate_net getName]
  if { ![dict exists $leaf_cache $gate_name] } {
    set centres {}
    foreach leaf [leaf_nets_under $gate_net] {
      lappend centres [list $leaf {*}[net_centre $leaf]]
    }
    dict set leaf_cache $gate_name $centres
  }
  lassign [$flop getLocation] flop_x flop_y
  set best NULL
  set best_distance -1
  foreach entry [dict get $leaf_cache $gate_name] {
    lassign $entry leaf x y
    if { [dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= $::env(ECO_LEAF_SINKS) } {
      continue
    }
    set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "No clock leaf under $gate_name has room for [$flop getName]."
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  dict incr leaf_added [$best getName]
}
puts "eco: [llength $new_flops] new flops on [dict size $leaf_added] clock leaves"

# Stitch each new flop into the chain of its nearest flop on the same clock leaf
# The new flop goes ahead of that flop, which must not start its chain, so
# that the scan ports and chain ends stay as they are.
set chain_rows {}
set chain_file [open $::env(ECO_CHAINS_IN)]
gets $chain_file chain_header
while { [gets $chain_file line] >= 0 } {
  lappend chain_rows [split $line "\t"]
}
close $chain_file
set rows {}
foreach row $chain_rows {
  set name [lindex $row 2]
  if { [dict exists $renamed_names $name] } {
    set row [lreplace $row 2 2 [dict get $renamed_names $name]]
  }
  lappend rows $row
}
set chain_rows $rows
set chain_of [dict create]
foreach row $chain_rows {
  lassign $row chain position name
  dict set chain_of $name [list $chain $position]
}

set restitched 0
foreach flop $new_flops {
  set clock_net [[eco_iterm $flop CLK] getNet]
  lassign [$flop getLocation] flop_x flop_y
  set best NULL
  set best_distance -1
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    set other_name [plain [$other getName]]
    if { ![dict exists $chain_of $other_name] || [lindex [dict get $chain_of $other_name] 1] == 0 } {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "New flop [$flop getName] has no chained flop on its clock leaf [$clock_net getName]."
  }
  set next_si [eco_iterm $best SI]
  set scan_net [$next_si getNet]
  set flop_si [eco_iterm $flop SI]
  $flop_si disconnect
  $flop_si connect $scan_net
  $next_si disconnect
  $next_si connect [[eco_iterm $flop QN] getNet]
  dict set changed_nets [$scan_net getName] 1

  # Enter the flop into the chain list ahead of its successor
  set best_name [plain [$best getName]]
  set rows {}
  foreach row $chain_rows {
    if { [lindex $row 2] eq $best_name } {
      lappend rows [list [lindex $row 0] 0 [plain [$flop getName]] [[$flop getMaster] getName] flop [lindex $row 5]]
    }
    lappend rows $row
  }
  set chain_rows $rows
  incr restitched
}
puts "eco: $restitched new flops stitched into their neighbours' chains"

# Write the chain list with positions counted again
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file $chain_header
set position [dict create]
foreach row $chain_rows {
  set chain [lindex $row 0]
  if { ![dict exists $position $chain] } {
    dict set position $chain 0
  }
  puts $chain_file [join [lreplace $row 1 1 [dict get $position $chain]] "\t"]
  dict incr position $chain
}
close $chain_file

# Collect the nets that the patch changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach entry $eco_rewire {
  dict set changed_nets [lindex $entry 2] 1
}

# Hold every start cell and unchanged net
# Repair then buffers and sizes only the new cells and the changed nets.
set start_dont_touch [dict create]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set start_dont_touch [$inst getName] 1
  }
  if { [dict exists $start_status [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set held_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK"
       || ([$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]) } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: [dict size $changed_nets] changed nets open to repair, $held_nets nets held"

# Repair slew, capacitance and timing of the changed nets
# Unchanged nets keep the sign-off's extraction, and the timer prices every
# changed net by placement.
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: patched layout before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
# The patch is small against the block, so its repair may spend area
# freely for slack.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)

# Keep the delay cells for hold
set_dont_use $::env(ECO_SETUP_DONT_USE)

# Split wide new nets into buffer trees
# The copied cones keep the fan-out of the new synthesis, up to 50 on a
# reader's issue signal, which the release's repair had split.
set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN)

# Repeat the setup repair while it gains
# Each call stops after a few passes, and on this patch a further call went
# on gaining about 30 ps a pass.
set slack [sta::worst_slack -max]
for { set round 1 } { $round <= $::env(ECO_SETUP_ROUNDS) } { incr round } {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  set gained [expr { [sta::worst_slack -max] - $slack }]
  set slack [sta::worst_slack -max]
  puts "eco: setup round $round, worst slack [format %.1f $slack], gained [format %.1f $gained]"
  if { $slack >= 0 || $gained < 1 } {
    break
  }
}

# Swap start cells on the paths still short of the goal to SLVT, in place
# The repair may change only the patch's cells, and many failing paths run
# mostly through release cells: a reader's slot or fetch register and the
# release's buffers before the patch's logic begins. A start cell keeps its
# place and takes the SLVT master of the same footprint, so no neighbour
# moves. Clock cells are never on a data path's points and stay as they are.
# A swapped register's output net joins the changed nets, so that the
# shift-mode hold step may put a delay cell in front of the scan input that
# it drives.
proc slvt_twin { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt] } {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return NULL
  }
  return $twin
}
set resized [dict create]
set resized_new 0
for { set round 1 } { $round <= $::env(ECO_VT_ROUNDS) } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_SLACK)]
  set picked [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set twin [slvt_twin [$inst getMaster]]
      if { $twin ne "NULL" } {
        dict set picked [$inst getName] [list $inst $twin]
      }
    }
  }
  if { [dict size $picked] == 0 } {
    break
  }
  dict for {name entry} $picked {
    lassign $entry inst twin
    set old_master [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    if { [dict exists $start_status $name] } {
      dict set resized $name [list $old_master [$twin getName]]
      if { [[$inst getMaster] isSequential] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
            dict set changed_nets [[$iterm getNet] getName] 1
          }
        }
      }
    } else {
      incr resized_new
    }
  }
  puts "eco: SLVT round $round, [llength $ends] endpoints below [format %.1f $::env(ECO_VT_SLACK)] ps,\
    [dict size $picked] cells swapped, worst slack [format %.1f [sta::worst_slack -max]]"
}
puts "eco: [dict size $resized] start cells and $resized_new patch cells swapped to SLVT in place"
set resized_file [open $::env(ECO_RESIZED) w]
puts $resized_file "instance\tfrom\tto"
dict for {name entry} $resized {
  puts $resized_file [join [list $name {*}$entry] "\t"]
}
close $resized_file

# Repair hold with the delay cells back in use
# The margin stops at the released layout's own worst hold slack, which the
# ECO can not change: the hold repair of run X6 inserted five buffers at a
# margin of 12 ps against a worst of 10.7 ps in the release's logic and
# gained nothing.
unset_dont_use $::env(ECO_SETUP_DONT_USE)
set hold_margin [expr { min($::env(HOLD_SLACK_MARGIN), $start_hold - 1.0) }]
puts "eco: hold margin [format %.1f $hold_margin] ps"
repair_timing -hold -hold_margin $hold_margin -verbose

# Name the repair cells after this ECO
set repair_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    $inst rename $::env(ECO_PREFIX)repair_$repair_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set changed_nets [$net getName] 1
      }
    }
    incr repair_cells
  }
}
puts "eco: $repair_cells repair cells added"

# Legalize the repair cells, the start cells still locked
set repair_places [dict create]
foreach inst [$block getInsts] {
  if { [string match "$::env(ECO_PREFIX)repair_*" [$inst getName]] } {
    dict set repair_places [$inst getName] [$inst getLocation]
  }
}
detailed_placement
record_places $places_file repair $repair_places
close $places_file
release_start_cells $start_status
check_placement -verbose

puts "eco: patched layout after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Clear the holds, keeping the start's own
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $start_dont_touch [$inst getName]]
}

# Write the database, the changed nets and the new cells
set net_file [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  if { [$block findNet $name] ne "NULL" } {
    puts $net_file $name
  }
}
close $net_file
set cell_file [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] && ![string match "FILLER*" [[$inst getMaster] getName]] } {
    puts $cell_file [$inst getName]
  }
}
close $cell_file
write_db $::env(ECO_APPLY_DB)
