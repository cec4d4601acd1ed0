# Flow checks on a placed layout

set failures 0
proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Read the layout and one mode's constraints
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Look for unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked input bounds, such as the reset synchronizers, so each listed
# pin is checked for a slack of its own.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [get_property $pin slack_max] >= 1e29} {
        lappend unconstrained $name
    }
}
foreach name [lrange $unconstrained 0 19] {
    puts "check:   unconstrained endpoint $name"
}
if {[llength $unconstrained]} {
    fail "unconstrained endpoints under $mode: [llength $unconstrained]"
} else {
    puts "check: pass $mode: no unconstrained endpoint"
}

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
        incr macro_faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
        incr macro_faults
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
            incr macro_faults
        }
    }
}
if {!$macro_faults} {
    puts "check: pass [llength $macros] macros placed, fixed, on the grid and apart"
}

# Check every supply pin
set supply_faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$supply_faults < 20} {
                puts "check:   [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr supply_faults
        }
    }
}
if {$supply_faults} {
    fail "unconnected supply pins: $supply_faults"
} else {
    puts "check: pass every supply pin is on a supply net"
}

# Check that each supply grid is whole
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -floorplanning -net [$net getName]}]} {
        fail "supply net [$net getName] is not connected throughout"
    } else {
        puts "check: pass supply net [$net getName] is connected"
    }
}

if {$failures} {
    puts "check: $::env(CHECK_DEF) fails $failures checks under $mode"
    exit 1
}
puts "check: $::env(CHECK_DEF) passes under $mode"
