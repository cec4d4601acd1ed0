# Hold buffer endpoints and clock arrivals

set platform $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)
set database $::env(HOLD_DB)
set out_dir $::env(HOLD_OUT)

proc fail {message} {
    puts "hold buffers: FAIL $message"
    exit 1
}

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# The shift-mode stage renames its buffers, so HOLD_PATTERN picks them out
set pattern [optional HOLD_PATTERN]
if {$pattern eq ""} {
    set pattern {^hold[0-9]+$}
}
if {[catch {regexp -- $pattern ""}]} {
    fail "bad buffer pattern $pattern"
}

# Check the inputs before the layout is read
foreach {label file} [list database $database constraints $::env(HOLD_SDC) \
    "buffer list" [optional HOLD_NAMES] "late buffer list" [optional HOLD_LATE_NAMES] \
    "endpoint list" [optional HOLD_ENDPOINTS] SPEF [optional HOLD_SPEF]] {
    if {$file ne "" && ![file isfile $file]} {
        fail "missing $label $file"
    }
}
file mkdir $out_dir

source [file join [file dirname [info script]] read_layout.tcl]
read_corner_libraries $platform $corner
read_layout $platform $database
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $platform [optional HOLD_SPEF]]
puts "hold buffers: corner $corner, [file tail $database], parasitics $parasitics"

proc read_list {file} {
    if {$file eq ""} {
        return {}
    }
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# Map every register clock pin to its clock region
# Everything on clk_core before the regional gates is the ungated branch.
# clk_pcie and clk_reg are one region each.
source [file join [file dirname [info script]] clock_walk.tcl]
set regions {}
foreach port {clk_core clk_pcie clk_reg} {
    lassign [walk_clock $port] gates roots sinks trunks
    foreach sink $sinks {
        lassign $sink pin region
        dict set regions [get_full_name $pin] [string map {pcie clk_pcie reg clk_reg} $region]
    }
}
puts "hold buffers: [dict size $regions] register clock pins in their regions"

# Name the clock pin of a register or macro
proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Sort an endpoint pin into its kind
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set inst [get_cells -of_objects $pin]
    set port [get_property $pin lib_pin_name]
    if {[get_property $inst is_memory]} {
        switch -glob -- $port {
            addr_in* { return "SRAM addr" }
            wd_in* { return "SRAM data" }
            w_mask_in* { return "SRAM mask" }
            we_in* - ce_in* { return "SRAM we/ce" }
        }
        return "SRAM $port"
    }
    if {[get_property $inst is_clock_gate]} {
        return "gate enable"
    }
    if {[regexp {^DLL} [get_property $inst ref_name]]} {
        return "latch $port"
    }
    if {$port in {D SI SE}} {
        return "flop $port"
    }
    return "logic $port"
}

# Follow each hold buffer forward through buffers and inverters to its endpoints
set buffers [read_list [optional HOLD_NAMES]]
set late [dict create]
foreach name [read_list [optional HOLD_LATE_NAMES]] {
    dict set late $name 1
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set endpoint_pins {}
set served {}
set buffer_rows {}
foreach name $buffers {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} {
        fail "hold buffer $name is not in the database"
    }
    set reached {}
    set pending [list [get_pins -of_objects $inst -filter "direction == output"]]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                lappend reached $load
            } else {
                # Take the endpoint of the worst hold path through logic
                # that follows the buffers
                set through [find_timing_paths -path_delay min -through $load]
                if {![llength $through]} {
                    fail "no hold path through [get_full_name $load] after $name"
                }
                lappend reached [[lindex $through 0] endpoint]
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend reached $port
        }
    }
    if {![llength $reached]} {
        fail "hold buffer $name reaches no endpoint"
    }
    set endpoint_names {}
    foreach pin $reached {
        set pin_name [get_full_name $pin]
        dict set endpoint_pins $pin_name $pin
        dict lappend served $pin_name $name
        lappend endpoint_names $pin_name
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set box [$db_inst getBBox]
    dict set buffer_rows $name [list [get_property $inst ref_name] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        [expr {[dict exists $late $name] ? "route" : "tree"}] [lsort -unique $endpoint_names]]
}
puts "hold buffers: [llength $buffers] buffers reach [dict size $endpoint_pins] endpoints"

# Take every endpoint's worst hold slack
set all_endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach macro [get_cells -filter "is_memory"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend all_endpoints $pin
        }
    }
}
set slacks {}
foreach pin $all_endpoints {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks [get_full_name $pin] [list $pin $slack]
    }
}
set handle [open $out_dir/slacks.csv w]
puts $handle "endpoint,slack_ps"
dict for {pin_name entry} $slacks {
    puts $handle [format "%s,%.2f" $pin_name [lindex $entry 1]]
}
close $handle
puts "hold buffers: [dict size $slacks] timed endpoints"

# Add the listed endpoints and the worst ones
foreach pin_name [read_list [optional HOLD_ENDPOINTS]] {
    if {![dict exists $slacks $pin_name]} {
        fail "endpoint $pin_name has no hold check here"
    }
    dict set endpoint_pins $pin_name [lindex [dict get $slacks $pin_name] 0]
}
# Paths from input ports are left out of the worst list, because their
# input delay counts from a reference register that each session picks anew.
set worst [optional HOLD_WORST]
if {$worst ne ""} {
    set ranked [lmap item [lsort -real -index 1 [lmap {pin_name entry} $slacks { list $pin_name [lindex $entry 1] }]] {
        lindex $item 0
    }]
    set chosen {}
    for {set first 0} {[llength $chosen] < $worst && $first < [llength $ranked]} {incr first 2000} {
        set batch [lmap pin_name [lrange $ranked $first [expr {$first + 1999}]] { lindex [dict get $slacks $pin_name] 0 }]
        set found [find_timing_paths -path_delay min -to $batch -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $found] {
            if {[llength $chosen] < $worst && ![get_property [$path startpoint] is_port]} {
                lappend chosen [get_full_name [$path endpoint]]
            }
        }
    }
    if {[llength $chosen] < $worst} {
        fail "only [llength $chosen] endpoints have a hold path from a register"
    }
    set handle [open $out_dir/worst.txt w]
    foreach pin_name $chosen {
        dict set endpoint_pins $pin_name [lindex [dict get $slacks $pin_name] 0]
        puts $handle $pin_name
    }
    close $handle
    puts "hold buffers: $worst worst endpoints from registers listed"
}

# Name the center of a cell or port pin and the routed length of a net, in um
proc center_of {pin} {
    if {[get_property $pin is_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc wire_length {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0.0
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    expr {[$wire getLength] / double($::micron)}
}

# Time the worst hold path to each endpoint
set paths [find_timing_paths -path_delay min -to [dict values $endpoint_pins] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "hold buffers: [llength $paths] hold paths to [dict size $endpoint_pins] endpoints"
set rows {}
foreach path $paths {
    set end_pin [$path endpoint]
    set end_name [get_full_name $end_pin]
    set start_pin [$path startpoint]
    set start_name [get_full_name $start_pin]
    set launch_region "input port"
    set launch_clock ""
    set capture_region "output port"
    set capture_clock ""
    if {![get_property $start_pin is_port]} {
        set launch_clock [clock_pin_of [get_cells -of_objects $start_pin]]
        if {$launch_clock eq "" || ![dict exists $regions [get_full_name $launch_clock]]} {
            fail "no clock region for the start $start_name"
        }
        set launch_region [dict get $regions [get_full_name $launch_clock]]
    }
    if {![get_property $end_pin is_port]} {
        set capture_clock [clock_pin_of [get_cells -of_objects $end_pin]]
        if {$capture_clock eq "" || ![dict exists $regions [get_full_name $capture_clock]]} {
            fail "no clock region for the endpoint $end_name"
        }
        set capture_region [dict get $regions [get_full_name $capture_clock]]
    }
    # Add up the delay of the hold buffers and the wire of the nets on the path
    # A database without routing leaves the wire column empty.
    set buffer_delay 0.0
    set wire 0.0
    set previous ""
    foreach point [$path points] {
        set pin [$point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [regexp -- $pattern [get_full_name [get_cells -of_objects $pin]]]} {
            set buffer_delay [expr {$buffer_delay + ([$point arrival] - $previous) * 1e12}]
        }
        if {$wire ne "" && [get_property $pin direction] eq "output"} {
            set length [wire_length $pin]
            set wire [expr {$length eq "" ? "" : $wire + $length}]
        }
        set previous [$point arrival]
    }
    set start_place [center_of $start_pin]
    set end_place [center_of $end_pin]
    set early [expr {$launch_clock eq "" ? "" : [get_property $launch_clock arrival_min_rise]}]
    set late_arrival [expr {$capture_clock eq "" ? "" : [get_property $capture_clock arrival_max_rise]}]
    dict set rows $end_name [list [endpoint_kind $end_pin] $start_name $launch_region $capture_region \
        [expr {[$path slack] * 1e12}] $early $late_arrival [expr {[$path check_crpr] * 1e12}] \
        [expr {[$path margin] * 1e12}] $launch_clock $capture_clock $buffer_delay \
        [concat $start_place $end_place] $wire [expr {[[lindex [$path points] 0] arrival] * 1e12}] [expr {[$path arrival] * 1e12}]]
}
foreach pin_name [dict keys $endpoint_pins] {
    if {![dict exists $rows $pin_name]} {
        fail "no hold path to $pin_name"
    }
}

# Measure the tree alone at the same pins
# The derates belong to the slack, so they are taken off for the arrivals.
unset_timing_derate
set handle [open $out_dir/endpoints.csv w]
puts $handle "endpoint,kind,start,launch_region,capture_region,slack_ps,launch_clock_ps,capture_clock_ps,crpr_ps,check_ps,launch_nominal_ps,capture_nominal_ps,buffers,buffer_delay_ps,launch_x_um,launch_y_um,capture_x_um,capture_y_um,wire_um,start_arrival_ps,data_arrival_ps"
dict for {end_name row} $rows {
    lassign $row kind start_name launch_region capture_region slack early late_arrival crpr check launch_clock capture_clock buffer_delay \
        places wire start_arrival data_arrival
    set launch_nominal [expr {$launch_clock eq "" ? "" : [format %.2f [get_property $launch_clock arrival_max_rise]]}]
    set capture_nominal [expr {$capture_clock eq "" ? "" : [format %.2f [get_property $capture_clock arrival_max_rise]]}]
    set count [expr {[dict exists $served $end_name] ? [llength [dict get $served $end_name]] : 0}]
    puts $handle [join [list $end_name $kind $start_name $launch_region $capture_region [format %.2f $slack] \
        [expr {$early eq "" ? "" : [format %.2f $early]}] [expr {$late_arrival eq "" ? "" : [format %.2f $late_arrival]}] \
        [format %.2f $crpr] [format %.2f $check] $launch_nominal $capture_nominal $count [format %.2f $buffer_delay] \
        {*}[lmap value $places { expr {$value eq "" ? "" : [format %.2f $value]} }] \
        [expr {$wire eq "" ? "" : [format %.2f $wire]}] [format %.2f $start_arrival] [format %.2f $data_arrival]] ,]
}
close $handle

# Write the mean arrival of each region
set sums {}
dict for {pin_name region} $regions {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    dict update sums $region entry {
        if {![info exists entry]} {
            set entry [list 0 0.0 $arrival $arrival]
        }
        lassign $entry count total low high
        set entry [list [incr count] [expr {$total + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
}
set handle [open $out_dir/regions.csv w]
puts $handle "region,sinks,mean_ps,min_ps,max_ps"
dict for {region entry} $sums {
    lassign $entry count total low high
    puts $handle [format "%s,%d,%.2f,%.2f,%.2f" $region $count [expr {$total / $count}] $low $high]
    puts [format "hold buffers: region %s sinks %d mean %.1f ps" $region $count [expr {$total / $count}]]
}
close $handle

# Write the buffers with their place and the pin faces of the macros
set handle [open $out_dir/buffers.csv w]
puts $handle "buffer,cell,x_um,y_um,stage,endpoints"
dict for {name row} $buffer_rows {
    lassign $row cell x y stage endpoint_names
    puts $handle [format "%s,%s,%.2f,%.2f,%s,%s" $name $cell $x $y $stage [join $endpoint_names " "]]
}
close $handle
set handle [open $out_dir/macros.csv w]
puts $handle "macro,x0_um,y0_um,x1_um,y1_um,pin_face"
foreach macro [get_cells -filter "is_memory"] {
    set db_inst [sta::sta_to_db_inst $macro]
    set box [$db_inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lassign [[$db_inst findITerm addr_in\[0\]] getAvgXY] found pin_x pin_y
    if {!$found} {
        fail "no placed address pin on [get_full_name $macro]"
    }
    set face [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? "west" : "east"}]
    puts $handle [format "%s,%.2f,%.2f,%.2f,%.2f,%s" [get_full_name $macro] \
        [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] $face]
}
close $handle
puts "hold buffers: PASS [dict size $rows] endpoints written to $out_dir"
