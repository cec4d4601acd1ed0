# ECO shift-mode hold

# Read both corners and the patched layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_APPLY_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set block [ord::get_db_block]

# Open only the changed nets and the cells that the ECO added
proc read_names { path } {
  set names [dict create]
  set file [open $path]
  while { [gets $file name] >= 0 } {
    dict set names $name 1
  }
  close $file
  return $names
}
set changed_nets [read_names $::env(ECO_CHANGED_NETS)]
set new_cells [read_names $::env(ECO_NEW_CELLS)]
set start_dont_touch [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isDoNotTouch] } {
    dict set start_dont_touch $name 1
  }
  if { ![dict exists $new_cells $name] } {
    dict set start_status $name [$inst getPlacementStatus]
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK"
       || ([$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]) } {
    $net setDoNotTouch 1
  }
}
puts "eco shift hold: [dict size $changed_nets] changed nets and [dict size $new_cells] new cells open"

# Repair shift-mode hold on the new scan connections at both corners
# A delay cell goes in front of the scan input alone, on a net of its own.
# The resizer's hold repair buffers at the driver and moves the other loads
# behind the buffer: in run X6 it put a delay cell between a reader's slot
# state register and its functional loads, 49 ps on 59 of the failing setup
# paths, which shift mode, with its slow scan clock, does not time. Only
# scan inputs on changed nets are repaired; the others are the release's.
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
set delay_master [[ord::get_db] findMaster $::env(ECO_SCAN_HOLD_CELL)]
if { $delay_master eq "NULL" } {
  error "Scan hold cell $::env(ECO_SCAN_HOLD_CELL) is not in the libraries."
}
set inserted 0
for { set round 1 } { $round <= $::env(ECO_SCAN_HOLD_ROUNDS) } { incr round } {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN)]
  set repaired 0
  set skipped 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    if { [$pin is_top_level_port] } {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI" } {
      incr skipped
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $changed_nets [$net getName]] } {
      incr skipped
      continue
    }
    set flop [$iterm getInst]
    set name $::env(ECO_PREFIX)scan_hold_$inserted
    set cell [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    dict set changed_nets [$delayed getName] 1
    incr inserted
    incr repaired
  }
  puts "eco shift hold: round $round, [llength $ends] endpoints below the margin, $repaired scan inputs delayed, $skipped not the ECO's"
  if { $repaired == 0 } {
    break
  }
}

# Name the new cells and add their nets to the changed ones
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set changed_nets [$net getName] 1
      }
    }
    incr added
  }
}
puts "eco shift hold: $added delay cells added"

# Legalize the new buffers with every other cell locked
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
report_worst_slack -min -digits 1

# Clear the holds, keeping the start's own
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $start_dont_touch [$inst getName]]
}

# Write the database and the lists again
set net_file [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  if { [$block findNet $name] ne "NULL" } {
    puts $net_file $name
  }
}
close $net_file
set cell_file [open $::env(ECO_NEW_CELLS) a]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    puts $cell_file [$inst getName]
  }
}
close $cell_file
write_db $::env(ECO_SHIFT_DB)
