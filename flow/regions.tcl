# Unit regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Sort the cells into registers, macros and logic, and name each register's unit
# A unit is a top-level instance (u_host0, u_credit2, u_bank1); generate
# blocks inside it do not count.
set logic_cells {}
set ::region_registers [dict create]
set ::region_kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name] } {
    dict set ::region_kind [$inst getName] register
    if { [regexp {^u_([a-z]+[0-9]*)\.} [$inst getName] -> unit] } {
      dict lappend ::region_registers $unit $inst
    }
  } elseif { [$master getType] eq "CORE" && ![regexp {^TAP} $master_name] } {
    dict set ::region_kind [$inst getName] logic
    lappend logic_cells $inst
  }
}
puts "regions: [llength $logic_cells] logic cells, registers in [dict size $::region_registers] units"

# Mark the logic that each unit's registers read, back to the next register or port
# The clock pins are left out, so that the clock cells of u_clocks reach
# no unit's region.
array set ::region_reaches {}
proc mark_fanin { unit start_iterms } {
  set pending $start_iterms
  while { [llength $pending] } {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if { ![dict exists $::region_kind $name] || [dict get $::region_kind $name] ne "logic" } {
        continue
      }
      if { [info exists ::region_reaches($name)] && $unit in $::region_reaches($name) } {
        continue
      }
      lappend ::region_reaches($name) $unit
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending $input
        }
      }
    }
  }
}

dict for {unit registers} $::region_registers {
  set inputs {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk} } {
        lappend inputs $iterm
      }
    }
  }
  mark_fanin $unit $inputs
}

# Outputs of a host's DMA and credit ports count to that host
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || ![regexp {^(dma|crd)([0-9]+)_} [$bterm getName] -> - host] } {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      mark_fanin host$host [list $iterm]
      set name [[$iterm getInst] getName]
      if { [dict exists $::region_kind $name] && [dict get $::region_kind $name] eq "logic" } {
        lappend ::region_reaches($name) host$host
      }
    }
  }
}

# Make one region a band or a bank row, with the cells that serve it alone
proc make_region { name units boxes } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  }
  set registers 0
  set logic 0
  foreach unit $units {
    if { ![dict exists $::region_registers $unit] } {
      utl::error FLW 801 "Unit u_$unit has no registers."
    }
    foreach inst [dict get $::region_registers $unit] {
      if { [[$inst getMaster] getType] ne "BLOCK" } {
        $region addInst $inst
        incr registers
      }
    }
  }
  foreach cell [array names ::region_reaches] {
    set own 1
    foreach unit $::region_reaches($cell) {
      if { $unit ni $units } {
        set own 0
        break
      }
    }
    if { $own } {
      $region addInst [$block findInst $cell]
      incr logic
    }
  }
  set corners {}
  foreach box $boxes {
    lappend corners [join [lmap value $box { format %.2f $value }] " "]
  }
  puts [format "regions: %-12s %5d registers, %5d logic cells in %s" $name $registers $logic [join $corners ", "]]
}

# Return registers at the bank faces, without bands
# Left free, the return registers spread over the whole core with the
# readers, and the buffer region's tree took a fourth level (run R13). A
# strip along the macro block's east face keeps them beside the banks.
if { !$::env(HOST_BANDS) } {
  set face_x0 [expr { $core_x0 + [lindex $::env(MACRO_BLOCK_X) 1] }]
  set face_x1 [expr { $face_x0 + $::env(RETURN_FACE_WIDTH) }]
  make_region return_face {return0 return1 return2 return3} [list [list $face_x0 $core_y0 $face_x1 $core_y1]]
} else {
  # Host bands on the east strip, host 0 northmost, each beside its pins
  # A band holds the host's DMA reader and its credit FIFO, and starts
  # a channel east of the macro block, which keeps the hub, u_admit and the
  # hi write registers beside the macro faces.
  # The bands end on row edges. The rows that do not divide by four go to
  # the outer bands, so that each band still spans its host's pins.
  set band_x0 [expr { $core_x0 + [lindex $::env(MACRO_BLOCK_X) 1] + $::env(HOST_BAND_GAP) }]
  set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
  set rows [expr { round(($core_y1 - $core_y0) / $row_height) }]
  set band_rows [expr { $rows / 4 }]
  set extra_rows [expr { $rows - 4 * $band_rows }]

  # A spine down the middle of the bands holds the return registers
  # Each bank's bus then starts inside the bands and runs north and south
  # over them, and only the macro's read data crosses the bands' west edge,
  # at its own bank row. With the return registers in the column, every bus
  # crossed every band's west edge, and global routing overflowed there.
  set spine_x0 [expr { ($band_x0 + $core_x1 - $::env(RETURN_SPINE_WIDTH)) / 2.0 }]
  set spine_x1 [expr { $spine_x0 + $::env(RETURN_SPINE_WIDTH) }]
  make_region return_spine {return0 return1 return2 return3} [list [list $spine_x0 $core_y0 $spine_x1 $core_y1]]

  set y1 $core_y1
  for { set host 0 } { $host < 4 } { incr host } {
    set count $band_rows
    if { $host == 0 && $extra_rows > 0 } {
      incr count
    }
    set y0 [expr { $host == 3 ? $core_y0 : $y1 - $count * $row_height }]
    make_region host_band_$host [list host$host credit$host] \
      [list [list $band_x0 $y0 $spine_x0 $y1] [list $spine_x1 $y0 $core_x1 $y1]]
    set y1 $y0
  }
}

# Give each spare group inside a region to that region
# The legalizer keeps cells that are not members out of a band, and the
# spares stand FIXED where the floorplan put them.
set spares 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set cell [$inst getBBox]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
        $region addInst $inst
        incr spares
        break
      }
    }
    if { [$inst getRegion] ne "NULL" } {
      break
    }
  }
}
puts "regions: $spares spare cells joined a region"
