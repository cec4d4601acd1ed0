# Grant and steering paths at the slow corner

set platform $::env(PLATFORM_DIR)
set database $::env(GRANT_DB)
set spef $::env(GRANT_SPEF)

proc fail {message} {
    puts "grant paths: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
require_inputs [list $database $spef $::env(GRANT_SDC)]
read_corner_libraries $platform SS
read_layout $platform $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(GRANT_SDC)
set_propagated_clock [all_clocks]
puts "grant paths: database [file tail $database], parasitics [file tail $spef]"

# Endpoint groups of the bank's one-cycle paths
set groups {
    "SRAM address and enable"  {u_bank*.u_sram_*.u_macro/addr_in* u_bank*.u_sram_*.u_macro/ce_in}
    "head request valid"       {u_bank*.request_valid*/D}
    "head request address"     {u_bank*.request_address*/D}
    "queued request valid"     {u_bank*.queued_valid*/D}
    "queued request address"   {u_bank*.queued_address*/D}
    "read grant"               {u_bank*.read_grant*/D}
}

# Report the worst path of each group
# The path is counted from the start register's output, whose arrival holds
# the clock latency and the clock-to-output delay.
puts [format "grant paths: %-24s %6s %9s %8s %8s  %s" group pins output path slack startpoint]
foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} {
            fail "no pin matches $pattern"
        }
        lappend pins {*}$found
    }
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no timed path ends at the $name pins"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set start [get_full_name [get_property $end startpoint]]
    puts [format "grant paths: %-24s %6d %9.1f %8.1f %8.1f  %s" $name [llength $pins] \
        $launch [expr {$arrival - $launch}] [get_property $end slack] $start]
}
puts "grant paths: done"
