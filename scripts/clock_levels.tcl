# Clock tree levels

proc fail {message} {
    puts "levels: FAIL $message"
    exit 1
}

foreach name {PLATFORM_DIR LEVELS_DB LEVELS_SPEF LEVELS_CORNER LEVELS_SDC LEVELS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(LEVELS_CORNER)
set database $::env(LEVELS_DB)
set spef $::env(LEVELS_SPEF)
set out_dir $::env(LEVELS_DIR)

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] clock_walk.tcl]
require_inputs [list $database $spef $::env(LEVELS_SDC)]
file mkdir $out_dir

# Read the layout, its parasitics and the func constraints
read_corner_libraries $platform $corner
read_layout $platform $database
set parasitics [load_parasitics $platform $spef]
set ::clock_tree_built 1
read_sdc $::env(LEVELS_SDC)
set_propagated_clock [all_clocks]

# Measure the tree alone, as the clock report does
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set sta_corner [sta::cmd_corner]
puts "levels: corner $corner"
puts "levels: database $database"
puts "levels: parasitics $parasitics"

# Read a clk_core rising arrival, which must reach the pin
proc arrival {pin} {
    if {"clk_core" ni [lmap one [get_property $pin clocks] {get_name $one}]} {
        fail "no clk_core arrival at [get_full_name $pin]"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6} {
        fail "no clk_core arrival at [get_full_name $pin]"
    }
    return $value
}

proc slew {pin} {
    return [get_property $pin slew_max_rise]
}

proc db_pin {pin} {
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_name $pin]]
}

proc pin_xy {pin} {
    lassign [[db_pin $pin] getAvgXY] found x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc load_pins {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc output_pin {inst} {
    return [get_pins -of_objects $inst -filter "direction == output"]
}

# Routed length of a net in um, in all and by layer
proc wire_length {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / $::dbu}]
}

proc wire_layers {net} {
    set layers [dict create]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set dx [$shape getDX]
        set dy [$shape getDY]
        set layer [[$shape getTechLayer] getName]
        set width [expr {min($dx, $dy)}]
        dict incr layers $layer [expr {max($dx, $dy) - $width}]
        dict lappend widths $layer $width
    }
    set result {}
    dict for {layer length} $layers {
        set narrowest [tcl::mathfunc::min {*}[dict get $widths $layer]]
        set widest [tcl::mathfunc::max {*}[dict get $widths $layer]]
        lappend result [format "%s:%.1f:w%.3f-%.3f" $layer [expr {$length / $::dbu}] \
            [expr {$narrowest / $::dbu}] [expr {$widest / $::dbu}]]
    }
    return $result
}

# Largest rise or fall capacitance of an input pin, in fF
proc pin_cap {pin} {
    set port [get_property $pin liberty_port]
    if {$port eq "NULL" || $port eq ""} {
        return 0.0
    }
    return [expr {1e15 * max([$port capacitance rise max], [$port capacitance fall max])}]
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Walk the clock and check the regional gates
set regions {ingress buffer host0 host1 host2 host3 ungated}
set roots [dict create]
foreach region [lrange $regions 0 end-1] {
    set gate [get_cells -quiet u_clocks.u_${region}_gate.u_icg]
    if {[llength $gate] != 1} {
        fail "no gate u_clocks.u_${region}_gate.u_icg for region $region"
    }
    dict set roots $region $gate
}
set free_root [get_cells -quiet clock_free_root]
if {[llength $free_root] != 1} {
    fail "no clock_free_root for the ungated region"
}
dict set roots ungated $free_root
lassign [walk_clock clk_core] gates mux_roots walked_sinks trunks
set walked [dict create]
foreach sink $walked_sinks {
    dict incr walked [lindex $sink 1]
}
foreach region [lrange $regions 0 end-1] {
    if {![dict exists $gates $region]} {
        fail "the clock walk finds no gate for region $region"
    }
}

# Macro boxes and the face that holds each macro's data pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x / $dbu}]
        set sum_y [expr {$sum_y + $y / $dbu}]
        incr count
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set face [lindex [lsort -real -index 1 [list [list W [expr {$mean_x - $x0}]] [list E [expr {$x1 - $mean_x}]] \
        [list S [expr {$mean_y - $y0}]] [list N [expr {$y1 - $mean_y}]]]] 0 0]
    lappend macros [list [$inst getName] $x0 $y0 $x1 $y1 $face]
    puts [format "levels: macro %s box %.2f %.2f %.2f %.2f data face %s, %d pins" [$inst getName] $x0 $y0 $x1 $y1 $face $count]
}
if {[llength $macros] != 8} {
    fail "expected 8 macros, found [llength $macros]"
}

# Manhattan distance from a point to the nearest macro box and data face
proc macro_distances {x y} {
    set box_best 1e30
    set face_best 1e30
    foreach macro $::macros {
        lassign $macro name x0 y0 x1 y1 face
        set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
        set box_best [expr {min($box_best, $dx + $dy)}]
        switch $face {
            W { set distance [expr {abs($x - $x0) + $dy}] }
            E { set distance [expr {abs($x - $x1) + $dy}] }
            S { set distance [expr {abs($y - $y0) + $dx}] }
            N { set distance [expr {abs($y - $y1) + $dx}] }
        }
        set face_best [expr {min($face_best, $distance)}]
    }
    return [list $box_best $face_best]
}

set bins {5 10 20 40 80}
proc histogram {values} {
    set counts [lrepeat [expr {[llength $::bins] + 1}] 0]
    foreach value $values {
        set index 0
        while {$index < [llength $::bins] && $value >= [lindex $::bins $index]} {
            incr index
        }
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    return $counts
}

# Trunk from the pin to the hub
# Every gate hangs on one trunk, so the first gate's trail is it.
set trunk [lindex [dict values $trunks] 0]
set trunk_file [open $out_dir/trunk.tsv w]
puts $trunk_file [join {stage master x y input_arrival output_arrival cell_delay wire_delay stage_delay output_slew\
    far_slew wire_um layers load_pins pin_cap_ff wire_cap_ff total_cap_ff} \t]
set previous 0.0
foreach output $trunk {
    set inst [get_cells -of_objects $output]
    set net [get_nets -of_objects $output]
    set input ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {"clk_core" in [lmap one [get_property $pin clocks] {get_name $one}]} {
            set input $pin
        }
    }
    if {$input eq ""} {
        fail "no clk_core input on trunk stage [get_full_name $inst]"
    }
    set loads [load_pins $net]
    set pin_total 0.0
    set far_slew 0.0
    foreach load $loads {
        set pin_total [expr {$pin_total + [pin_cap $load]}]
        set far_slew [expr {max($far_slew, [slew $load])}]
    }
    set total [expr {1e15 * [$net capacitance $sta_corner max]}]
    lassign [pin_xy $output] x y
    set in_time [arrival $input]
    set out_time [arrival $output]
    set row [list [get_full_name $inst] [get_property $inst ref_name] [format %.2f $x] [format %.2f $y] \
        [format %.1f $in_time] [format %.1f $out_time] [format %.1f [expr {$out_time - $in_time}]] \
        [format %.1f [expr {$in_time - $previous}]] [format %.1f [expr {$out_time - $previous}]] \
        [format %.1f [slew $output]] [format %.1f $far_slew] [format %.1f [wire_length $net]] \
        [join [wire_layers $net] ,] [llength $loads] [format %.2f $pin_total] \
        [format %.2f [expr {$total - $pin_total}]] [format %.2f $total]]
    puts $trunk_file [join $row \t]
    puts "levels: trunk [join $row { }]"
    set previous $out_time
    set hub_net $net
}
close $trunk_file

# Share of the hub net's load in the six gates and the ungated root
set hub_pins 0.0
foreach load [load_pins $hub_net] {
    set cell [get_full_name [get_cells -of_objects $load]]
    if {[regexp {^u_clocks\.u_(ingress|buffer|host[0-3])_gate\.u_icg$|^clock_free_root$} $cell]} {
        set hub_pins [expr {$hub_pins + [pin_cap $load]}]
    }
}
set hub_total [expr {1e15 * [$hub_net capacitance $sta_corner max]}]
puts [format "levels: hub %s loads %d, gates and ungated root %.2f fF of %.2f fF (%.1f%%)" [get_full_name $hub_net] \
    [llength [load_pins $hub_net]] $hub_pins $hub_total [expr {100.0 * $hub_pins / $hub_total}]]

# Walk each region level by level
set level_file [open $out_dir/levels.tsv w]
puts $level_file [join {region level buffers masters fanout_min fanout_mean fanout_max fanouts wire_um\
    arrival_min arrival_mean arrival_max sinks_here} \t]
set region_file [open $out_dir/regions.tsv w]
puts $region_file [join {region root root_master sinks flops srams levels x0 y0 x1 y1 centre_distance farthest\
    sink_min sink_mean sink_max macro_box_histogram macro_face_histogram macro_box_mean} \t]
set sram_file [open $out_dir/srams.tsv w]
puts $sram_file [join {region sram buffer master x y level feed_net feed_arrival buffer_arrival pin_arrival wire_um} \t]
set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file [join {region kind pin level x y arrival macro_box macro_face} \t]

foreach region $regions {
    set root [dict get $roots $region]
    set root_output [output_pin $root]
    lassign [pin_xy $root_output] gate_x gate_y
    set level 0
    set stages [list $root]
    set region_sinks {}
    set sink_times {}
    set box_distances {}
    set face_distances {}
    set xs {}
    set ys {}
    set farthest 0.0
    while {[llength $stages]} {
        set masters [dict create]
        set fanouts {}
        set times {}
        set wire 0.0
        set next {}
        set here 0
        foreach inst $stages {
            dict incr masters [get_property $inst ref_name]
            set output [output_pin $inst]
            lappend times [arrival $output]
            set net [get_nets -of_objects $output]
            set loads [load_pins $net]
            lappend fanouts [llength $loads]
            set wire [expr {$wire + [wire_length $net]}]
            foreach load $loads {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[get_property $cell is_clock_gate]} {
                    fail "clock gate $name sits below the $region root"
                } elseif {[get_property $load is_register_clock]} {
                    set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "flop"}]
                    set time [arrival $load]
                    lassign [pin_xy $load] x y
                    lassign [macro_distances $x $y] box_distance face_distance
                    lappend region_sinks $kind
                    lappend sink_times $time
                    lappend xs $x
                    lappend ys $y
                    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
                    if {$kind eq "flop"} {
                        lappend box_distances $box_distance
                        lappend face_distances $face_distance
                    }
                    incr here
                    puts $sink_file [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.1f\t%.2f\t%.2f" $region $kind \
                        [get_full_name $load] $level $x $y $time $box_distance $face_distance]
                    if {$kind eq "sram"} {
                        lassign [pin_xy $output] buffer_x buffer_y
                        set feed_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
                        set feed_pin [get_pins -of_objects $feed_net -filter "direction == output"]
                        puts $sram_file [join [list $region $name [get_full_name $inst] [get_property $inst ref_name] \
                            [format %.2f $buffer_x] [format %.2f $buffer_y] $level [get_full_name $feed_net] \
                            [format %.1f [arrival $feed_pin]] [format %.1f [arrival $output]] [format %.1f $time] \
                            [format %.1f [wire_length $net]]] \t]
                    }
                } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                    fail "clk_core reaches data pin [get_full_name $load]"
                } else {
                    if {[llength [output_pin $cell]] != 1} {
                        fail "clock cell $name has no single output"
                    }
                    lappend next $cell
                }
            }
        }
        lassign [stats $fanouts] fanout_min fanout_mean fanout_max
        lassign [stats $times] time_min time_mean time_max
        set master_list {}
        foreach master [lsort [dict keys $masters]] {
            lappend master_list "$master:[dict get $masters $master]"
        }
        set distribution [dict create]
        foreach fanout $fanouts {
            dict incr distribution $fanout
        }
        set fanout_list {}
        foreach fanout [lsort -integer [dict keys $distribution]] {
            lappend fanout_list "$fanout:[dict get $distribution $fanout]"
        }
        set row [list $region $level [llength $stages] [join $master_list ,] $fanout_min [format %.1f $fanout_mean] \
            $fanout_max [join $fanout_list ,] [format %.1f $wire] [format %.1f $time_min] [format %.1f $time_mean] \
            [format %.1f $time_max] $here]
        puts $level_file [join $row \t]
        puts "levels: level [join $row { }]"
        set stages $next
        incr level
    }

    # Check the region against the walk and sum it up
    set count [llength $region_sinks]
    if {$count == 0} {
        fail "region $region reaches no sink"
    }
    set expected [expr {[dict exists $walked $region] ? [dict get $walked $region] : 0}]
    if {$count != $expected} {
        fail "region $region has $count sinks below its root, the clock walk gives $expected"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set centre_distance [expr {abs(($x0 + $x1) / 2 - $gate_x) + abs(($y0 + $y1) / 2 - $gate_y)}]
    lassign [stats $sink_times] sink_min sink_mean sink_max
    set box_mean [lindex [stats $box_distances] 1]
    set row [list $region [get_full_name $root] [get_property $root ref_name] $count \
        [llength [lsearch -all $region_sinks flop]] [llength [lsearch -all $region_sinks sram]] [expr {$level - 1}] \
        [format %.2f $x0] [format %.2f $y0] [format %.2f $x1] [format %.2f $y1] [format %.1f $centre_distance] \
        [format %.1f $farthest] [format %.1f $sink_min] [format %.1f $sink_mean] [format %.1f $sink_max] \
        [join [histogram $box_distances] ,] [join [histogram $face_distances] ,] [format %.1f $box_mean]]
    puts $region_file [join $row \t]
    puts "levels: region [join $row { }]"
}
close $level_file
close $region_file
close $sram_file
close $sink_file

# Every clk_core sink belongs to one of the regions
set covered 0
foreach region $regions {
    if {[dict exists $walked $region]} {
        incr covered [dict get $walked $region]
    }
}
if {$covered != [llength $walked_sinks]} {
    fail "[expr {[llength $walked_sinks] - $covered}] clk_core sinks lie outside the seven regions"
}
puts "levels: macro distance bins (um) [join $bins { }]"
puts "levels: PASS $corner [llength $walked_sinks] sinks in [llength $regions] regions, tables in $out_dir"
