# Clock tree dump

set database $::env(CLOCK_PICTURE_DB)
set csv_path $::env(CLOCK_PICTURE_CSV)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
    puts "clock tree dump: FAIL $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] clock_walk.tcl]

# Read the layout with the slow corner's cells, which name the clock gates and registers
require_inputs [list $database]
read_corner_libraries $platform SS
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "clock tree dump: database $database"

set port [$block findBTerm clk_core]
if {$port eq "NULL" || [llength [get_ports -quiet clk_core]] != 1} {
    fail "no clk_core port in $database"
}

set rows {}
proc add_row {kind part net name x y {width ""} {height ""}} {
    lappend ::rows [list $kind $part $net $name $x $y $width $height]
}

# Quote a field that holds a comma or a quote
proc csv_line {fields} {
    set quoted {}
    foreach field $fields {
        if {[regexp {[,"]} $field]} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend quoted $field
    }
    return [join $quoted ,]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc add_box {kind part net name box} {
    add_row $kind $part $net $name [um [$box xMin]] [um [$box yMin]] [um [$box dx]] [um [$box dy]]
}

# Place a pin at the middle of its shapes, or of its cell where it has none
proc pin_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

# Outline and macros
add_box die "" "" die [$block getDieArea]
add_box core "" "" core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        add_box macro "" "" [$inst getName] [$inst getBBox]
    }
}

# Walk clk_core net by net from its port
# The part passes down the tree unchanged, except at a regional gate, which
# starts its region, and at clock_free_root, which starts the ungated branch.
# A net that feeds SRAM clock pins alone is drawn as part sram, and an SRAM
# clock pin is in part sram on any net.
set port_box [$port getBBox]
set port_place [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
set pending [list [list [get_nets -of_objects [get_ports clk_core]] trunk clk_core $port_place]]
set visited {}
set dumped_sinks {}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net part driver driver_place
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
        fail "net $net_name is reached twice"
    }
    dict set visited $net_name 1

    # Sort the loads, which decide the net's part
    set loads {}
    set sram_loads 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[get_property $inst is_clock_gate]} {
            if {![regexp {^u_clocks\.u_(ingress|buffer|host[0-3])_gate\.u_icg$} $name -> region]} {
                fail "clock gate $name is not one of the regional gates"
            }
            if {$part ne "trunk"} {
                fail "clock gate $name sits behind the $part part"
            }
            lappend loads [list load $pin $inst $region]
        } elseif {[get_property $pin is_register_clock]} {
            if {$part eq "trunk"} {
                fail "sink [get_full_name $pin] hangs on the trunk ahead of the gates"
            }
            set sink_part $part
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                set sink_part sram
                incr sram_loads
            }
            lappend loads [list sink $pin $inst $sink_part]
        } elseif {[get_property $inst is_sequential] || [get_property $inst is_memory]} {
            fail "clk_core reaches data pin [get_full_name $pin]"
        } else {
            set next_part $part
            if {$name eq "clock_free_root"} {
                if {$part ne "trunk"} {
                    fail "clock_free_root sits behind the $part part"
                }
                set next_part ungated
            }
            lappend loads [list load $pin $inst $next_part]
        }
    }
    if {![llength $loads]} {
        fail "clock net $net_name has no load"
    }
    set net_part [expr {$sram_loads == [llength $loads] ? "sram" : $part}]

    # Write the driver and the loads, and go on below each cell
    add_row driver $net_part $net_name $driver {*}$driver_place
    foreach load $loads {
        lassign $load kind pin inst next_part
        set pin_name [get_full_name $pin]
        if {$kind eq "sink"} {
            add_row sink $next_part $net_name $pin_name {*}[pin_place $pin]
            dict set dumped_sinks $pin_name $next_part
            continue
        }
        add_row load $net_part $net_name $pin_name {*}[pin_place $pin]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        foreach output $outputs {
            set next [get_nets -quiet -of_objects $output]
            if {$next eq ""} {
                continue
            }
            set db_inst [sta::sta_to_db_inst $inst]
            add_box cell $next_part [get_full_name $next] [$db_inst getName] [$db_inst getBBox]
            lappend pending [list $next $next_part [get_full_name $output] [pin_place $output]]
        }
    }
}

# Check the parts against the clock walk of the clock report
# Every register and SRAM clock pin must be reached by the walk of one clock,
# and the sinks of clk_core must sit in the region that the report gives them.
set regions {ingress buffer host0 host1 host2 host3}
set walked {}
foreach clock {clk_core clk_pcie clk_reg} {
    if {[llength [get_ports -quiet $clock]] != 1} {
        fail "no $clock port in $database"
    }
    lassign [walk_clock $clock] gates roots sinks trunks
    foreach sink $sinks {
        lassign $sink pin region kind
        set pin_name [get_full_name $pin]
        dict set walked $pin_name $clock
        if {$clock ne "clk_core"} {
            continue
        }
        set expected [expr {$kind eq "sram" ? "sram" : $region}]
        if {![dict exists $dumped_sinks $pin_name]} {
            fail "sink $pin_name of the $region region is missing from the dump"
        }
        if {[dict get $dumped_sinks $pin_name] ne $expected} {
            fail "sink $pin_name is in part [dict get $dumped_sinks $pin_name], the walk puts it in $expected"
        }
    }
    if {$clock eq "clk_core"} {
        foreach region $regions {
            if {![dict exists $gates $region]} {
                fail "no clock gate for region $region"
            }
        }
    }
}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $walked [get_full_name $pin]]} {
        fail "sink [get_full_name $pin] is reached by no clock walk"
    }
}

# Count and write
set counts {}
foreach {pin_name part} $dumped_sinks {
    dict incr counts $part
}
foreach part [concat $regions ungated sram] {
    puts "clock tree dump: $part [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}] sinks"
}
file mkdir [file dirname $csv_path]
set handle [open $csv_path w]
puts $handle [csv_line {kind part net name x_um y_um width_um height_um}]
foreach row $rows {
    puts $handle [csv_line $row]
}
close $handle
puts "clock tree dump: wrote $csv_path, [llength $rows] rows"
puts "clock tree dump: PASS [dict size $visited] nets, [dict size $dumped_sinks] sinks of clk_core,\
    [dict size $walked] sinks of all clocks"
