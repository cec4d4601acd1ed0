# Clock network walk

# Walk one clock's network from its pin
# Combinational cells such as buffers and the scan clock muxes pass the
# clock on, a scan clock mux names the root that it feeds, a clock gate
# starts its region, and a register or SRAM clock pin ends the walk as a
# sink. Each item carries the driver pins that led to its net.
proc walk_clock {clock} {
    set gates {}
    set roots {}
    set sinks {}
    set trunks {}
    set pending [list [list [get_nets -of_objects [get_ports $clock]] "" "" {}]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net root region trail
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[get_property $inst is_clock_gate]} {
                if {![regexp {^u_clocks\W+u_(ingress|buffer|host[0-3])_gate\W} $name -> gate]} {
                    fail "clock gate $name is not one of the regional gates"
                }
                if {$region ne ""} {
                    fail "clock gate $name sits behind the $region gate"
                }
                if {[dict exists $gates $gate]} {
                    fail "two clock gates for region $gate"
                }
                dict set gates $gate $pin
                dict set trunks $gate $trail
                set output [get_pins -of_objects $inst -filter "direction == output"]
                lappend pending [list [get_nets -of_objects $output] $root $gate [concat $trail [list $output]]]
            } elseif {[get_property $pin is_register_clock]} {
                set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "sram" : "flop"}]
                if {$region ne ""} {
                    set sink_region $region
                } elseif {$root in {"" core}} {
                    set sink_region ungated
                } else {
                    set sink_region $root
                }
                lappend sinks [list $pin $sink_region $kind]
            } elseif {[get_property $inst is_sequential] || [get_property $inst is_memory]} {
                fail "$clock reaches data pin [get_full_name $pin]"
            } else {
                set next_root $root
                if {[regexp {^u_clocks\W+u_(core|pcie|reg)_mux\W} $name -> mux_root]} {
                    set next_root $mux_root
                }
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next eq ""} {
                        continue
                    }
                    if {$next_root ne $root} {
                        dict set roots $next_root $output
                    }
                    lappend pending [list $next $next_root $region [concat $trail [list $output]]]
                }
            }
        }
    }
    return [list $gates $roots $sinks $trunks]
}
