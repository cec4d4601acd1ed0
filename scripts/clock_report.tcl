# Clock tree arrivals

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set clocks $::env(CLOCK_NAMES)

proc fail {message} {
    puts "clock: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
read_corner_libraries $platform $corner
read_layout $platform $database

# Load parasitics ahead of the constraints
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set parasitics [load_parasitics $platform $spef]

# Read the constraints of the mode with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Measure the tree alone
# The constraints' OCV derates belong to the slack checks, and would add
# about 10% of the insertion delay to every spread here.
unset_timing_derate

puts "clock: corner $corner"
puts "clock: database [file tail $database]"
puts "clock: parasitics $parasitics"

# Walk each clock network from its pin
source [file join [file dirname [info script]] clock_walk.tcl]

# Read a rising-edge arrival of the clock, which must reach the pin
# The arrival property also counts data arrivals, such as an input delay on
# another clock pin, so the pin's clocks are checked first.
proc arrival {pin} {
    set clock $::current_clock
    if {$clock ni [lmap one [get_property $pin clocks] {get_name $one}]} {
        fail "$clock does not reach [get_full_name $pin]"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

set listing ""
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
    set listing [open $::env(CLOCK_SINKS) w]
}

foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "the constraints define no clock $clock"
    }
    set ::current_clock $clock
    lassign [walk_clock $clock] gates roots sinks trunks
    puts "clock: clock $clock"

    # Compare with the registers that the timer clocks by this clock
    set timed [llength [all_registers -clock $clock -clock_pins]]
    if {$timed != [llength $sinks]} {
        fail "the walk found [llength $sinks] sinks of $clock, the timer clocks $timed registers by it"
    }
    if {$clock eq "clk_core"} {
        foreach gate {ingress buffer host0 host1 host2 host3} {
            if {![dict exists $gates $gate]} {
                fail "no clock gate for region $gate"
            }
        }
    }

    # Report the mux outputs that the clock passes
    dict for {root pin} $roots {
        puts [format "clock: root %s %s %.1f" $root [get_full_name $pin] [arrival $pin]]
    }

    # Report the trunk up to the gates and the arrival at each gate
    # Every gate must hang on the same trunk, so the first one's trail is it.
    if {[dict size $trunks]} {
        set trunk [lindex [dict values $trunks] 0]
        dict for {gate trail} $trunks {
            if {$trail ne $trunk} {
                fail "the $gate gate is not on the same trunk as the others"
            }
        }
        foreach pin $trunk {
            puts [format "clock: trunk %s %.1f" [get_full_name $pin] [arrival $pin]]
        }
    }
    dict for {gate pin} $gates {
        puts [format "clock: gate %s %s %.1f" $gate [get_full_name $pin] [arrival $pin]]
    }

    # Collect the sink arrivals by region
    set regions {}
    foreach sink $sinks {
        lassign $sink pin region kind
        set time [arrival $pin]
        dict update regions $region entry {
            if {![info exists entry]} {
                set entry [dict create flop 0 sram 0 min $time max $time sum 0.0]
            }
            dict incr entry $kind
            dict set entry min [expr {min([dict get $entry min], $time)}]
            dict set entry max [expr {max([dict get $entry max], $time)}]
            dict set entry sum [expr {[dict get $entry sum] + $time}]
        }
        if {$kind eq "sram"} {
            puts [format "clock: sram %s %s %.1f" $region [get_full_name $pin] $time]
        }
        if {$listing ne ""} {
            puts $listing [format "%s %s %s %s %.1f" $clock $region $kind [get_full_name $pin] $time]
        }
    }

    # Report each region
    dict for {region entry} $regions {
        set count [expr {[dict get $entry flop] + [dict get $entry sram]}]
        puts [format "clock: region %s flops %d srams %d min %.1f max %.1f mean %.1f" $region \
            [dict get $entry flop] [dict get $entry sram] [dict get $entry min] [dict get $entry max] \
            [expr {[dict get $entry sum] / $count}]]
    }
}
if {$listing ne ""} {
    close $listing
}
puts "clock: done"
