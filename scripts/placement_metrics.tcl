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
# The path from a register to its pin runs through at most a few buffers
# and inverters.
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
      } elseif { [regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if { $register eq "" } {
      continue
    }
    set box [$register getBBox]
    lappend distances [expr { (abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu) }]
  }
  if { [llength $distances] == 0 } {
    fail "no output register found for host $host"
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
