# Failing setup paths of an ECO layout, one per endpoint, with each pin's line

set platform $::env(PLATFORM_DIR)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set limit $::env(PATHS_COUNT)

proc fail {message} {
    puts "eco paths: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
require_inputs [list $database $spef $::env(PATHS_SDC)]
read_corner_libraries $platform SS
read_layout $platform $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
puts "eco paths: database [file tail $database]"
puts "eco paths: parasitics [file tail $spef]"

# With PATHS_THROUGH, the delay from each listed launching clock pin to a
# pin on its path, for the same pins on another layout
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
    require_inputs [list $::env(PATHS_THROUGH)]
    set file [open $::env(PATHS_THROUGH)]
    while {[gets $file line] >= 0} {
        lassign $line launch through
        set launch_pin [get_pins [string map {[ \\[ ] \\]} $launch]]
        set through_pin [get_pins [string map {[ \\[ ] \\]} $through]]
        if {[llength $launch_pin] != 1 || [llength $through_pin] != 1} {
            fail "no pin $launch or $through"
        }
        puts "eco paths: through $launch $through"
        report_checks -path_delay max -from $launch_pin -through $through_pin -fields {input_pin fanout} -digits 2
        puts "eco paths: end"
    }
    close $file
    puts "eco paths: done"
    exit 0
}

# Every endpoint below zero slack, worst first, up to the limit
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
puts "eco paths: failing endpoints [llength $ends]"
if {[llength $ends] >= $limit} {
    fail "the limit of $limit endpoints was reached"
}
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts [format "eco paths: path %s slack %.2f" [get_full_name $finish] [get_property $end slack]]
    report_checks -path_delay max -from $start -to $finish -fields {input_pin fanout} -digits 2
    puts "eco paths: end"
}
puts "eco paths: done"
