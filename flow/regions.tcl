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
set unit_registers [dict create]
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name] } {
    dict set kind [$inst getName] register
    if { [regexp {^u_([a-z]+[0-9]*)\.} [$inst getName] -> unit] } {
      dict lappend unit_registers $unit $inst
    }
  } elseif { [$master getType] eq "CORE" && ![regexp {^TAP} $master_name] } {
    dict set kind [$inst getName] logic
    lappend logic_cells $inst
  }
}
puts "regions: [llength $logic_cells] logic cells, registers in [dict size $unit_registers] units"

# Mark the logic that each unit's registers read, back to the next register or port
# The clock pins are left out, so that the clock cells of u_clocks reach
# no unit's region.
array set reaches {}
proc mark_fanin { unit start_iterms } {
  global reaches kind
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
      if { ![dict exists $kind $name] || [dict get $kind $name] ne "logic" } {
        continue
      }
      if { [info exists reaches($name)] && $unit in $reaches($name) } {
        continue
      }
      lappend reaches($name) $unit
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending $input
        }
      }
    }
  }
}

dict for {unit registers} $unit_registers {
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
      if { [dict exists $kind $name] && [dict get $kind $name] eq "logic" } {
        lappend reaches($name) host$host
      }
    }
  }
}

# Make one region a band or a bank row, with the cells that serve it alone
proc make_region { name units boxes } {
  global reaches unit_registers block dbu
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
    if { ![dict exists $unit_registers $unit] } {
      utl::error FLW 801 "Unit u_$unit has no registers."
    }
    foreach inst [dict get $unit_registers $unit] {
      if { [[$inst getMaster] getType] ne "BLOCK" } {
        $region addInst $inst
        incr registers
      }
    }
  }
  foreach cell [array names reaches] {
    set own 1
    foreach unit $reaches($cell) {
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
  puts [format "regions: %-7s %5d registers, %5d logic cells in %s" $name $registers $logic $boxes]
}

# Host bands on the east strip, host 0 northmost, each beside its pins
# A band holds the host's DMA reader and its credit FIFO, and starts
# a channel east of the macro block, which keeps the hub, u_admit and the
# hi write registers beside the macro faces.
set band_x0 [expr { $core_x0 + [lindex $::env(MACRO_BLOCK_X) 1] + $::env(HOST_BAND_GAP) }]
set band_height [expr { ($core_y1 - $core_y0) / 4.0 }]
for { set host 0 } { $host < 4 } { incr host } {
  set y1 [expr { $core_y1 - $host * $band_height }]
  set y0 [expr { $y1 - $band_height }]
  make_region host_band_$host [list host$host credit$host] [list [list $band_x0 $y0 $core_x1 $y1]]
}
