# clk_core tree arrivals

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)

proc fail {message} {
    puts "clock: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
read_corner_libraries $platform $corner
read_layout $platform $database

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Measure the tree alone
# The constraints' OCV derates belong to the slack checks, and would add
# about 10% of the insertion delay to every spread here.
unset_timing_derate

# Load parasitics
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set parasitics [load_parasitics $platform $spef]
puts "clock: corner $corner"
puts "clock: database [file tail $database]"
puts "clock: parasitics $parasitics"

# Walk the clk_core network from its pin
source [file join [file dirname [info script]] clock_walk.tcl]
set walk [walk_clock clk_core ungated]
set gates [dict get $walk gates]
set sinks [dict get $walk sinks]

# Compare with the registers that the timer clocks by clk_core
set timed [llength [all_registers -clock clk_core -clock_pins]]
if {$timed != [llength $sinks]} {
    fail "the walk found [llength $sinks] sinks, the timer clocks $timed registers by clk_core"
}
foreach gate {ingress buffer host0 host1 host2 host3} {
    if {![dict exists $gates $gate]} {
        fail "no clock gate for region $gate"
    }
}

# Report the arrival at each regional gate
dict for {gate pin} $gates {
    puts [format "clock: gate %s %s %.1f" $gate [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Collect the sink arrivals by region
set regions {}
set listing ""
if {[info exists ::env(CLOCK_SINKS)]} {
    set listing [open $::env(CLOCK_SINKS) w]
}
foreach sink $sinks {
    lassign $sink pin region kind
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    dict update regions $region entry {
        if {![info exists entry]} {
            set entry [dict create flop 0 sram 0 min $arrival max $arrival]
        }
        dict incr entry $kind
        dict set entry min [expr {min([dict get $entry min], $arrival)}]
        dict set entry max [expr {max([dict get $entry max], $arrival)}]
    }
    if {$listing ne ""} {
        puts $listing [format "%s %s %s %.1f" $region $kind [get_full_name $pin] $arrival]
    }
}
if {$listing ne ""} {
    close $listing
}

# Report each region
dict for {region entry} $regions {
    puts [format "clock: region %s flops %d srams %d min %.1f max %.1f" $region \
        [dict get $entry flop] [dict get $entry sram] [dict get $entry min] [dict get $entry max]]
}
puts "clock: done"
