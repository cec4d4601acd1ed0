# Placement figures for comparing floorplans

set database $::env(METRICS_DB)

proc fail {message} {
  puts "placement: FAIL $message"
  exit 1
}

if { ![file isfile $database] } {
  fail "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Half-perimeter wire length of the signal nets
set wire 0.0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set wire [expr { $wire + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
}
puts [format "placement: wire length %.0f um" $wire]

# Distance from each host's DMA output registers to the pins they drive
# The path from a register to its pin runs through at most a few buffers,
# inverters and hold delay cells.
for { set host 0 } { $host < 4 } { incr host } {
  set distances {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || ![string match dma${host}_* [$bterm getName]] } {
      continue
    }
    set pin [$bterm getBBox]
    set net [$bterm getNet]
    set register ""
    for { set depth 0 } { $depth < 6 && $register eq "" } { incr depth } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      if { [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
        set register $driver
      } elseif { [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if { $register eq "" } {
      fail "no output register found for host $host behind [$bterm getName]"
    }
    set box [$register getBBox]
    lappend distances [expr { (abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu) }]
  }
  if { [llength $distances] == 0 } {
    fail "no DMA output pins for host $host"
  }
  set sum 0.0
  foreach distance $distances {
    set sum [expr { $sum + $distance }]
  }
  puts [format "placement: host %d DMA output registers %d, to their pins mean %.1f um, max %.1f um" \
    $host [llength $distances] [expr { $sum / [llength $distances] }] [tcl::mathfunc::max {*}$distances]]
}

# Reach of each clock region: the box of its registers and the farthest
# register from the hub, where the regional gates stand at the middle of the
# macro block's east face
set macro_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
  }
}
if { $macro_east == 0 } {
  fail "no macros placed"
}
set core [$block getCoreArea]
set hub [list $macro_east [expr { ([$core yMin] + [$core yMax]) / 2 }]]
foreach region {ingress admit bank0 bank1 bank2 bank3 host0 host1 host2 host3} {
  set xs {}
  set ys {}
  set far 0.0
  foreach inst [$block getInsts] {
    if { ![string match u_${region}.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set far [expr { max($far, (abs($x - [lindex $hub 0]) + abs($y - [lindex $hub 1])) / double($dbu)) }]
  }
  if { [llength $xs] == 0 } {
    fail "no registers in u_$region"
  }
  puts [format "placement: u_%-8s %5d registers in %.0f x %.0f um, farthest %.0f um from the hub" $region [llength $xs] \
    [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }] \
    [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }] $far]
}

# Measure the share of each host's registers and clock leaf buffers inside its band
# A leaf buffer is the buffer or inverter that drives a host register's
# clock pin. Before the clock tree the regional gates drive the registers
# directly, so a placed database has none.
set share_min [expr { [info exists ::env(BAND_SHARE_MIN)] ? $::env(BAND_SHARE_MIN) : 95 }]
if { ![string is double -strict $share_min] } {
  fail "BAND_SHARE_MIN is not a number: $share_min"
}

# Test whether a cell lies wholly in one of the boxes
proc inside_boxes { inst boxes } {
  set cell [$inst getBBox]
  foreach box $boxes {
    if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
         && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Read the band boxes from the regions
for { set host 0 } { $host < 4 } { incr host } {
  set region [$block findRegion host_band_$host]
  if { $region eq "NULL" } {
    fail "no region host_band_$host in $database, so the host bands cannot be measured"
  }
  set band_boxes($host) [$region getBoundaries]
  if { [llength $band_boxes($host)] == 0 } {
    fail "region host_band_$host has no box"
  }
  set band_registers($host) 0
  set band_registers_inside($host) 0
  set band_leaves($host) {}
}

# Count the registers in their band and collect the drivers of their clock pins
foreach inst [$block getInsts] {
  if { ![regexp {^u_(host|credit)([0-3])\.} [$inst getName] -> - host]
       || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  incr band_registers($host)
  incr band_registers_inside($host) [inside_boxes $inst $band_boxes($host)]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "CLK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
        lappend band_leaves($host) [$driver getInst]
      }
    }
  }
}

# Report each band against the limit
set clock_tree 0
for { set host 0 } { $host < 4 } { incr host } {
  set band_leaves($host) [lsort -unique $band_leaves($host)]
  if { [llength $band_leaves($host)] } {
    set clock_tree 1
  }
}
set short_hosts {}
for { set host 0 } { $host < 4 } { incr host } {
  if { $band_registers($host) == 0 } {
    fail "no registers in u_host$host or u_credit$host"
  }
  set corners {}
  foreach box $band_boxes($host) {
    lappend corners [format "(%.2f %.2f %.2f %.2f)" [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
  set share [expr { 100.0 * $band_registers_inside($host) / $band_registers($host) }]
  set line [format "placement: band host%d box %s registers %d inside %d (%.1f%%)" $host [join $corners " "] \
    $band_registers($host) $band_registers_inside($host) $share]
  set leaves [llength $band_leaves($host)]
  if { $leaves } {
    set leaves_inside 0
    foreach leaf $band_leaves($host) {
      incr leaves_inside [inside_boxes $leaf $band_boxes($host)]
    }
    append line [format " leaf buffers %d inside %d (%.1f%%)" $leaves $leaves_inside [expr { 100.0 * $leaves_inside / $leaves }]]
  } elseif { $clock_tree } {
    fail "no clock leaf buffers drive the registers of host $host, though the other hosts have them"
  } else {
    append line " leaf buffers 0 (no clock tree)"
  }
  puts $line
  if { $share < $share_min } {
    lappend short_hosts host$host
  }
}
if { [llength $short_hosts] } {
  puts "placement: bands FAIL ([join $short_hosts {, }] under $share_min% of registers inside)"
  exit 1
}
puts "placement: bands PASS (every host at least $share_min% of registers inside)"
