# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDefUnits] }]
}

# Read the settings
foreach name {SPARE_CELL_MIX SPARE_PITCH_X SPARE_PITCH_Y SPARE_MAX_DISTANCE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    utl::error FLW 901 "Spare cell setting $name is not set."
  }
}
foreach name {SPARE_PITCH_X SPARE_PITCH_Y SPARE_MAX_DISTANCE} {
  if { ![string is double -strict $::env($name)] || $::env($name) <= 0 } {
    utl::error FLW 902 "Spare cell setting $name is not a positive number: $::env($name)"
  }
}
set pitch_x [expr { round($::env(SPARE_PITCH_X) * $dbu) }]
set pitch_y [expr { round($::env(SPARE_PITCH_Y) * $dbu) }]

# Refuse a layout that already holds spare cells
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 915 "The layout already holds spare cells, such as [$inst getName]."
  }
}

# Look up the masters of one group
# Every input is tied low through one tie cell in the middle of the group.
# All-low inputs leave each spare output at a known constant and the flop's
# clock at rest, and one tie cell per group keeps its wires within the group.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if { $tie_master eq "NULL" } {
  utl::error FLW 903 "Tie cell TIELOx1_ASAP7_75t_R is not in the libraries."
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set mix {}
foreach entry $::env(SPARE_CELL_MIX) {
  if { ![regexp {^([A-Za-z0-9_]+):([1-9][0-9]*)$} $entry -> master_name count] } {
    utl::error FLW 904 "Spare cell mix entry '$entry' is not MASTER:COUNT."
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 905 "Spare cell $master_name is not in the libraries."
  }
  if { [$master getType] ne "CORE" || [$master getHeight] != $row_height } {
    utl::error FLW 906 "Spare cell $master_name is not a single-row core cell."
  }
  if { ![regexp {^([A-Z]+[0-9]*)x} $master_name -> function] } {
    utl::error FLW 907 "Spare cell $master_name has no drive in its name."
  }
  lappend mix [list $master [string tolower $function] $count]
}

# Line up one group: half the cells, the tie cell, then the rest
set cells {}
foreach item $mix {
  lassign $item master kind count
  for { set n 0 } { $n < $count } { incr n } {
    lappend cells [list $master ${kind}_$n]
  }
}
set half [expr { [llength $cells] / 2 }]
set cells [linsert $cells $half [list $tie_master tielo_0]]
set group_width 0
foreach cell $cells {
  incr group_width [[lindex $cell 0] getWidth]
}
puts [format "spare cells: %d cells a group in one row, %.3f um long" [llength $cells] [microns $group_width]]

# Check that a group fits in one pitch
if { $group_width >= $pitch_x || 2 * $row_height > $pitch_y } {
  utl::error FLW 908 [format "Spare pitch %.2f x %.2f um is too small for a group %.3f um long and one row high." \
    [microns $pitch_x] [microns $pitch_y] [microns $group_width]]
}

# Collect the row segments by height
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect what a group must keep off: placed cells, macros with their
# halos, and placement blockages
set keep_outs {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      set x0 [expr { $x0 - [$halo xMin] }]
      set y0 [expr { $y0 - [$halo yMin] }]
      set x1 [expr { $x1 + [$halo xMax] }]
      set y1 [expr { $y1 + [$halo yMax] }]
    }
  }
  lappend keep_outs [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spread each keep-out over the rows it covers
set taken [dict create]
proc take { y x0 x1 } {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  dict for {y segments} $rows_at {
    if { $y < $y1 && $y + $row_height > $y0 } {
      take $y $x0 $x1
    }
  }
}

# Return the free stretches of a row segment
proc free_stretches { y segment_x0 segment_x1 } {
  set busy {}
  if { [dict exists $::taken $y] } {
    set busy [lsort -integer -index 0 [dict get $::taken $y]]
  }
  set free {}
  set start $segment_x0
  foreach stretch $busy {
    lassign $stretch x0 x1
    if { $x1 <= $start || $x0 >= $segment_x1 } {
      continue
    }
    if { $x0 > $start } {
      lappend free [list $start $x0]
    }
    set start [expr { max($start, $x1) }]
  }
  if { $start < $segment_x1 } {
    lappend free [list $start $segment_x1]
  }
  return $free
}

proc inside_any { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Find the legal spot nearest to a grid point within its window, as
# {x y orient}, or an empty list. The window reaches a whole group length to
# each side, because at the core edge the endcaps leave less than half a
# pitch. Groups placed before are in the taken list, so none can overlap.
proc nearest_spot { grid_x grid_y } {
  set width $::group_width
  set height $::row_height
  set best {}
  set best_cost 1e30
  set reach_x [expr { max($::pitch_x / 2, $width) }]
  set window_x0 [expr { $grid_x - $reach_x }]
  set window_x1 [expr { $grid_x + $reach_x }]
  set window_y0 [expr { $grid_y - $::pitch_y / 2 }]
  set window_y1 [expr { $grid_y + $::pitch_y / 2 }]
  dict for {y segments} $::rows_at {
    if { $y < $window_y0 || $y + $height > $window_y1 } {
      continue
    }
    set cost_y [expr { abs($y + $height / 2.0 - $grid_y) }]
    if { $cost_y >= $best_cost } {
      continue
    }
    foreach segment $segments {
      lassign $segment segment_x0 segment_x1 orient
      foreach stretch [free_stretches $y $segment_x0 $segment_x1] {
        lassign $stretch free_x0 free_x1
        set low [expr { max($free_x0, $window_x0) }]
        set high [expr { min($free_x1, $window_x1) - $width }]
        # Snap onto the row's sites, inward from both ends
        set low [expr { $segment_x0 + int(ceil(double($low - $segment_x0) / $::site_width)) * $::site_width }]
        set high [expr { $segment_x0 + int(floor(double($high - $segment_x0) / $::site_width)) * $::site_width }]
        if { $high < $low } {
          continue
        }
        set wanted [expr { $grid_x - $width / 2.0 }]
        set x [expr { $segment_x0 + round(($wanted - $segment_x0) / $::site_width) * $::site_width }]
        set x [expr { min(max($x, $low), $high) }]
        set cost [expr { $cost_y + abs($x + $width / 2.0 - $grid_x) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
  }
  return $best
}

# Lay the grid over the core, centred so that the edge gaps are equal
set columns [expr { int(ceil(double($core_x1 - $core_x0) / $pitch_x)) }]
set grid_rows [expr { int(ceil(double($core_y1 - $core_y0) / $pitch_y)) }]
set grid_x0 [expr { $core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $pitch_x) / 2 }]
set grid_y0 [expr { $core_y0 + (($core_y1 - $core_y0) - ($grid_rows - 1) * $pitch_y) / 2 }]
puts [format "spare cells: grid of %d x %d points at %.2f x %.2f um" $columns $grid_rows [microns $pitch_x] [microns $pitch_y]]

# Place and tie each group
# A grid point on a macro, its halo or a blockage moves to the free part of
# its window, and is skipped only where the window has none. Every other
# point must find a spot in its window.
set groups {}
set skipped 0
set moved_off 0
set spare_count 0
set spare_area 0
set largest_shift 0
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set grid_x [expr { $grid_x0 + $column * $pitch_x }]
    set grid_y [expr { $grid_y0 + $row * $pitch_y }]
    set spot [nearest_spot $grid_x $grid_y]
    set group [format "c%02dr%02d" $column $row]
    set blocked [inside_any $grid_x $grid_y $keep_outs]
    if { $blocked && [llength $spot] == 0 } {
      incr skipped
      continue
    }
    if { [llength $spot] == 0 } {
      utl::error FLW 909 [format "Spare group %s at (%.2f, %.2f) um has no legal spot within its pitch." \
        $group [microns $grid_x] [microns $grid_y]]
    }
    lassign $spot x y orient
    incr moved_off $blocked

    set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo_0]
    # Name the net apart from its tie cell, because a Verilog module cannot
    # hold a wire and a cell of one name
    set tie_net [odb::dbNet_create $block spare_${group}_low_0]
    [$tie findITerm L] connect $tie_net
    set position $x
    foreach cell $cells {
      lassign $cell master kind
      if { $master eq $tie_master } {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tie_net
          }
        }
        incr spare_count
        incr spare_area [expr { [$master getWidth] * [$master getHeight] }]
      }
      $inst setOrient $orient
      $inst setLocation $position $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr position [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    take $y $x $position

    set centre_x [expr { $x + $group_width / 2.0 }]
    set centre_y [expr { $y + $row_height / 2.0 }]
    set shift [expr { hypot($centre_x - $grid_x, $centre_y - $grid_y) }]
    if { !$blocked } {
      set largest_shift [expr { max($largest_shift, $shift) }]
    }
    lappend groups [list $centre_x $centre_y]
  }
}
if { [llength $groups] == 0 } {
  utl::error FLW 910 "No spare group could be placed."
}
puts [format "spare cells: largest shift off a free grid point %.2f um" [microns $largest_shift]]
puts [format "spare cells: %d grid points on macros, halos or blockages moved beside them, %d skipped" \
  $moved_off $skipped]

# Join the supply pins by the power grid's rules
global_connect

# Check each group against the rows and every other placed cell
# The groups were kept off all that was placed before them, so only an
# overlap among themselves or a spot off the rows is left to find.
set spare_boxes {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
}
set previous {}
foreach box [lsort -integer -index 2 [lsort -integer -index 0 $spare_boxes]] {
  lassign $box x0 x1 y name
  if { ![dict exists $rows_at $y] } {
    utl::error FLW 911 "Spare cell $name is not on a row."
  }
  set on_row 0
  foreach segment [dict get $rows_at $y] {
    if { $x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1] } {
      set on_row 1
    }
  }
  if { !$on_row || ($x0 - [lindex [dict get $rows_at $y] 0 0]) % $site_width } {
    utl::error FLW 912 "Spare cell $name is off the row's sites."
  }
  if { [llength $previous] && [lindex $previous 2] == $y && [lindex $previous 1] > $x0 } {
    utl::error FLW 913 "Spare cells [lindex $previous 3] and $name overlap."
  }
  set previous $box
}

# Find the largest distance to the nearest group centre
# The core is sampled every micron, and half the sample diagonal is added,
# so the figure bounds every point between samples too. The guarantee holds
# where rows can take cells. The channels between bank rows and the halos
# hold no rows, so their figure is printed apart.
set step $dbu
set buckets [dict create]
foreach group $groups {
  lassign $group x y
  dict lappend buckets [expr { int(($x - $grid_x0) / $pitch_x + 0.5) }],[expr { int(($y - $grid_y0) / $pitch_y + 0.5) }] $group
}
set largest 0
set largest_outside_rows 0
set farthest {}
for { set y [expr { $core_y0 + $step / 2 }] } { $y < $core_y1 } { incr y $step } {
  for { set x [expr { $core_x0 + $step / 2 }] } { $x < $core_x1 } { incr x $step } {
    if { [inside_any $x $y $macro_boxes] } {
      continue
    }
    set column [expr { int(round(double($x - $grid_x0) / $pitch_x)) }]
    set row [expr { int(round(double($y - $grid_y0) / $pitch_y)) }]
    set nearest 1e30
    for { set reach 1 } { 1 } { incr reach } {
      for { set i [expr { $column - $reach }] } { $i <= $column + $reach } { incr i } {
        for { set j [expr { $row - $reach }] } { $j <= $row + $reach } { incr j } {
          if { ![dict exists $buckets $i,$j] } {
            continue
          }
          foreach group [dict get $buckets $i,$j] {
            set nearest [expr { min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y)) }]
          }
        }
      }
      # A group beyond the searched buckets is at least reach pitches away
      if { $nearest <= $reach * min($pitch_x, $pitch_y) || $reach > $columns + $grid_rows } {
        break
      }
    }
    if { [inside_any $x $y $keep_outs] } {
      set largest_outside_rows [expr { max($largest_outside_rows, $nearest) }]
    } elseif { $nearest > $largest } {
      set largest $nearest
      set farthest [list $x $y]
    }
  }
}
set margin [expr { [microns $step] / sqrt(2.0) }]
set bound [expr { [microns $largest] + $margin }]
puts [format "spare cells: farthest placeable sample at (%.2f, %.2f) um, %.2f um from a group" \
  [microns [lindex $farthest 0]] [microns [lindex $farthest 1]] [microns $largest]]
puts [format "spare cells: largest distance from a halo or channel %.2f um" \
  [expr { [microns $largest_outside_rows] + $margin }]]

set core_area [expr { double($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
puts [format "spare cells: %.1f um2 of spare cells, %.2f%% of the core" \
  [expr { $spare_area / double($dbu * $dbu) }] [expr { 100.0 * $spare_area / $core_area }]]
puts [format "spare cells: %d groups, %d cells, largest distance %.2f um" [llength $groups] $spare_count $bound]
if { $bound > $::env(SPARE_MAX_DISTANCE) } {
  utl::error FLW 914 [format "Spare groups leave a point %.2f um from the nearest group, over SPARE_MAX_DISTANCE %s um." \
    $bound $::env(SPARE_MAX_DISTANCE)]
}
