# clk_core tree arrivals

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)

proc fail {message} {
    puts "clock: error $message"
    exit 1
}

# Read the libraries of one corner
# Every threshold voltage is read, so that a cell swapped by repair is still known.
set lib_dir $platform/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        if {![llength $files]} {
            fail "no $group $vt library at corner $corner"
        }
        # The oldest release is the one that the platform uses
        read_liberty [lindex $files 0]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the layout
if {[string match *.def $database]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $database
} else {
    read_db $database
}

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Measure the tree alone
# The constraints' OCV derates belong to the slack checks, and would add
# about 10% of the insertion delay to every spread here.
unset_timing_derate

# Load parasitics
source $platform/setRC.tcl
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} elseif {[$clock_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock: corner $corner"
puts "clock: database [file tail $database]"
puts "clock: parasitics $parasitics"

# Walk the clk_core network from its pin
# Combinational cells such as buffers and the scan clock mux pass the clock
# on, a clock gate starts its region, and a register or SRAM clock pin ends
# the walk as a sink.
set gates {}
set sinks {}
set pending [list [list [get_nets -of_objects [get_ports clk_core]] ungated]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[get_property $inst is_clock_gate]} {
            if {![regexp {^u_clocks\W+u_(ingress|buffer|host[0-3])_gate\W} $name -> gate]} {
                fail "clock gate $name is not one of the regional gates"
            }
            if {$region ne "ungated"} {
                fail "clock gate $name sits behind the $region gate"
            }
            if {[dict exists $gates $gate]} {
                fail "two clock gates for region $gate"
            }
            dict set gates $gate $pin
            set output [get_pins -of_objects $inst -filter "direction == output"]
            lappend pending [list [get_nets -of_objects $output] $gate]
        } elseif {[get_property $pin is_register_clock]} {
            set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "sram" : "flop"}]
            lappend sinks [list $pin $region $kind]
        } elseif {[get_property $inst is_sequential] || [get_property $inst is_memory]} {
            fail "clk_core reaches data pin [get_full_name $pin]"
        } else {
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend pending [list $next $region]
                }
            }
        }
    }
}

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
