# Clock network walk

# Walk a clock network from its pin and return its regional gates and sinks
# Combinational cells such as buffers and the scan clock mux pass the clock
# on, a clock gate starts its region, and a register or SRAM clock pin ends
# the walk as a sink. Each sink is listed as {pin region kind}.
proc walk_clock {port start} {
    set gates {}
    set sinks {}
    set pending [list [list [get_nets -of_objects [get_ports $port]] $start]]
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
                if {$region ne $start} {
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
                fail "$port reaches data pin [get_full_name $pin]"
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
    return [dict create gates $gates sinks $sinks]
}
