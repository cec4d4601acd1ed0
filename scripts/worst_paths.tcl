# Worst paths of one mode and corner

set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set count $::env(PATHS_COUNT)

proc fail {message} {
    puts "paths: error $message"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]
require_inputs [list $database $spef $::env(PATHS_SDC)]
read_corner_libraries $platform $corner
read_layout $platform $database

# Read the routed parasitics ahead of the constraints, whose port delays
# count from a reference pin picked by its clock arrival
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
puts "paths: mode $mode corner $corner"
puts "paths: database [file tail $database]"
puts "paths: parasitics [file tail $spef]"

# Report the worst paths into each clock, one per endpoint
# Paths are picked per clock that captures them, so crossings bounded by a
# max delay count with the clock at their end.
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
    foreach side {max min} {
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
        set ranked [lrange $ranked 0 [expr {$count - 1}]]
        puts "paths: clock $clock side $side count [llength $ranked]"
        set rank 0
        foreach item $ranked {
            set end [lindex $item 1]
            incr rank
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            puts [format "paths: path %s %s %d slack %.1f" $clock $side $rank [get_property $end slack]]
            report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded \
                -fields {input_pin slew cap fanout} -digits 1
            puts "paths: end"
        }
    }
}
puts "paths: done"
