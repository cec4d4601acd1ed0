# Regional gate enable paths

set platform $::env(PLATFORM_DIR)
set corner $::env(ENABLE_CORNER)
set database $::env(ENABLE_DB)

proc fail {message} {
    puts "enable: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
read_corner_libraries $platform $corner
read_layout $platform $database

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]

# Load parasitics
set spef [expr {[info exists ::env(ENABLE_SPEF)] ? $::env(ENABLE_SPEF) : ""}]
set parasitics [load_parasitics $platform $spef]
puts "enable: corner $corner"
puts "enable: database [file tail $database]"
puts "enable: parasitics $parasitics"

# Find the six regional gates
set gates {}
foreach inst [get_cells -filter "is_clock_gate == 1" *] {
    set name [get_full_name $inst]
    if {![regexp {^u_clocks\W+u_(ingress|buffer|host[0-3])_gate\W} $name -> gate]} {
        fail "clock gate $name is not one of the regional gates"
    }
    dict set gates $gate [get_pins -of_objects $inst -filter "name == ENA"]
}
foreach gate {ingress buffer host0 host1 host2 host3} {
    if {![dict exists $gates $gate] || [llength [dict get $gates $gate]] != 1} {
        fail "no enable pin on the $gate gate"
    }
}

# Check one side of an enable path
# A plain single-cycle check between two clk_core edges is what is left when
# no false path, multicycle path, max or min delay or disabled arc covers it.
proc enable_path {pin side} {
    set ends [find_timing_paths -to $pin -path_delay $side]
    if {[llength $ends] != 1} {
        return [list "" "no $side path"]
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    if {[$end is_path_delay]} {
        return [list $start "$side path has a max or min delay"]
    }
    if {[$end is_unconstrained] || ![$end is_check]} {
        return [list $start "$side path is not a register check"]
    }
    foreach end_side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $end_side]
        if {$clock eq "" || [get_name $clock] ne "clk_core"} {
            return [list $start "$side path is not timed from clk_core to clk_core"]
        }
    }
    set expected [expr {$side eq "max" ? [[$end target_clk] period] : 0.0}]
    if {abs([$end target_clk_time] - $expected) > 1e-13} {
        return [list $start "$side path is checked at a shifted edge"]
    }
    set cells {}
    foreach point [lrange [get_property $end points] 1 end-1] {
        lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
    }
    return [list $start "" [get_property $end slack] [llength [lsort -unique $cells]]]
}

# Report each gate's enable at setup and hold
set failures 0
foreach gate {ingress buffer host0 host1 host2 host3} {
    set pin [dict get $gates $gate]
    set slacks {}
    set start ""
    set stages "-"
    foreach side {max min} {
        lassign [enable_path $pin $side] path_start fault slack cells
        if {$path_start ne ""} {
            set start $path_start
        }
        if {$side eq "max" && $cells ne ""} {
            set stages $cells
        }
        if {$fault ne ""} {
            puts "enable: fail $gate [get_full_name $pin] $fault"
            incr failures
            lappend slacks "-"
            continue
        }
        if {$slack < 0} {
            puts [format "enable: fail %s %s %s slack %.1f ps" $gate [get_full_name $pin] $side $slack]
            incr failures
        }
        lappend slacks [format "%.1f" $slack]
    }
    puts "enable: gate $gate [get_full_name $pin] from $start through $stages cells setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
puts "enable: done $failures failures"
exit [expr {$failures > 0}]
