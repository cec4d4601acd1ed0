# Placed instance table

set database $::env(TABLE_DB)
set report_dir $::env(TABLE_DIR)
set expected [expr {[info exists ::env(TABLE_EXPECTED)] ? $::env(TABLE_EXPECTED) : ""}]
set shift_list [expr {[info exists ::env(TABLE_SHIFT_HOLDS)] ? $::env(TABLE_SHIFT_HOLDS) : ""}]

proc fail {message} {
    puts "instance table: FAIL $message"
    exit 1
}

if {![file isfile $database]} {
    fail "missing database $database"
}
puts "instance table: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units and their ports
# Bit 0 of a unit mask stands for sinks outside the units.
set units {u_ingress u_admit u_bank0 u_bank1 u_bank2 u_bank3 u_return0 u_return1 u_return2 u_return3
    u_host0 u_host1 u_host2 u_host3 u_credit0 u_credit1 u_credit2 u_credit3 u_regs u_clocks}
set unit_bit [dict create]
set bit 2
foreach unit $units {
    dict set unit_bit $unit $bit
    set bit [expr {$bit << 1}]
}
set port_units {
    {^ing_}           u_ingress
    {^dma([0-3])_}    u_host
    {^crd([0-3])_}    u_credit
    {^reg_}           u_regs
}

# Return the unit of a port, or an empty string
proc port_unit {name} {
    foreach {pattern unit} $::port_units {
        if {[regexp $pattern $name -> index]} {
            return $unit$index
        }
    }
    return ""
}

# Read the names of the buffers that the shift-mode hold repair added
# In run R4 that stage named its buffers hold*, as the func repair does, so
# they are listed from the databases before and after it. Buffers named
# shift_hold* need no list.
set shift_holds [dict create]
if {$shift_list ne ""} {
    if {![file isfile $shift_list]} {
        fail "missing list of shift-mode hold buffers $shift_list"
    }
    set handle [open $shift_list]
    foreach name [split [string trim [read $handle]] \n] {
        dict set shift_holds $name 1
    }
    close $handle
    puts "instance table: [dict size $shift_holds] shift-mode hold buffers listed in $shift_list"
} else {
    puts "instance table: no list of shift-mode hold buffers, so every hold* buffer counts as func mode"
}

# Classes by instance name
set name_rules {
    {^clkbuf_}                                       clock_tree
    {^clock_trunk_buffer_[0-9]+$}                    clock_trunk
    {^clock_free_root$}                              clock_hub
    {^clock_balance_}                                clock_balance
    {^u_bank[0-9]+\.u_sram_(lo|hi)\.u_macro_clock_buffer$}  clock_sram
    {^u_clocks\.u_[a-z0-9]+_gate\.u_icg$}            clock_gate
    {^u_clocks\.u_[a-z]+_mux\.u_(clock_ao|select_inv)$}  clock_mux
    {^scan_clk_port_buffer$}                         clock_port
    {^shift_hold_[0-9]+$}                            hold_shift
    {^hold[0-9]+$}                                   hold
    {^rebuffer[0-9]+$}                               repair_rebuffer
    {^split[0-9]+$}                                  repair_split
    {^wire[0-9]+$}                                   repair_wire
    {^max_length[0-9]+$}                             repair_max_length
    {^load_slew[0-9]+$}                              repair_load_slew
    {^remap[0-9]+$}                                  repair_remap
    {^input[0-9]+$}                                  port_input
    {^port_buffer[0-9]+$}                            port_added
    {^output[0-9]+$}                                 port_output
    {^scan_(in_buffer|in_drive|out_buffer)_[0-9]+$}  scan_buffer
    {^scan_lockup_[0-9]+$}                           scan_lockup
    {^spare_}                                        spare
    {^_[0-9]+_$}                                     logic
}

# Sort every instance into one class
set counts [dict create]
set areas [dict create]
proc count_in {class area} {
    dict incr ::counts $class
    dict set ::areas $class [expr {([dict exists $::areas $class] ? [dict get $::areas $class] : 0.0) + $area}]
}
set class_of [dict create]
set unplaced {}
set fill_count 0
set fill_area 0.0
set placed 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill_count
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
    }
    incr placed
    set class other
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set class tap
    } else {
        foreach {pattern rule_class} $name_rules {
            if {[regexp $pattern $name]} {
                set class $rule_class
                break
            }
        }
        if {$class eq "other" && [regexp {^(u_[a-z]+[0-9]*)\.} $name -> unit]
                && [dict exists $unit_bit $unit] && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            set class "$unit registers"
        }
    }
    if {$class eq "hold"} {
        set class [expr {[dict exists $shift_holds $name] ? "hold_shift" : "hold_func"}]
    }
    if {$class eq "other"} {
        lappend unknown "$name ([$master getName])"
    }
    dict set class_of $inst $class
    if {$class ne "logic"} {
        count_in $class $area
    }
}
puts "instance table: $placed placed instances sorted, $fill_count fill and decap cells left out"
if {[llength $unplaced]} {
    fail "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
}

# Return the unit of a register, macro or clock cell, or an empty string
proc end_unit {inst} {
    set class [dict get $::class_of $inst]
    if {[regexp {^(u_[a-z0-9]+) registers$} $class -> unit]} {
        return $unit
    }
    if {$class in {macro clock_gate clock_mux} && [regexp {^(u_[a-z]+[0-9]*)\.} [$inst getName] -> unit]} {
        return $unit
    }
    return ""
}
proc pin_unit {iterm} {
    return [end_unit [$iterm getInst]]
}

# Return the end pins beside a cell on its output side (out) or its input
# side (in), each as {pin unit}, and the cells there that are passed
# through. Buffers and logic that the flow added are passed through, so that
# a cell keeps its unit across repair.
set transparent {logic hold_func hold_shift repair_rebuffer repair_split repair_wire repair_max_length
    repair_load_slew repair_remap port_input port_added port_output scan_buffer}
proc neighbours {inst side} {
    lassign [expr {$side eq "out" ? {isOutputSignal isInputSignal OUTPUT} : {isInputSignal isOutputSignal INPUT}}] \
        own_side far_side port_type
    set ends {}
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![$iterm $own_side] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach far [$net getITerms] {
            if {![$far $far_side]} {
                continue
            }
            set far_inst [$far getInst]
            if {[dict get $::class_of $far_inst] in $::transparent} {
                lappend cells $far_inst
            } else {
                lappend ends [list $far [pin_unit $far]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq $port_type} {
                lappend ends [list $bterm [port_unit [$bterm getName]]]
            }
        }
    }
    return [list $ends $cells]
}
proc fanout {inst} {
    return [neighbours $inst out]
}
proc fanin {inst} {
    return [neighbours $inst in]
}

# Find the units that each logic cell reaches, in one pass over the fanout
# graph with the units of each cell kept as a bit mask
set logic_cells {}
dict for {inst class} $class_of {
    if {$class eq "logic"} {
        lappend logic_cells $inst
    }
}
puts "instance table: attributing [llength $logic_cells] synthesized logic cells to units"
set fanouts [dict create]
set reach [dict create]
set loops 0
set done 0
foreach start $logic_cells {
    set stack [list $start]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        if {[dict exists $reach $inst]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {![dict exists $fanouts $inst]} {
            dict set fanouts $inst [fanout $inst]
            foreach load_inst [lindex [dict get $fanouts $inst] 1] {
                if {![dict exists $reach $load_inst] && ![dict exists $fanouts $load_inst]} {
                    lappend stack $load_inst
                }
            }
            continue
        }
        lassign [dict get $fanouts $inst] sinks next
        set mask 0
        foreach sink $sinks {
            set unit [lindex $sink 1]
            set mask [expr {$mask | ($unit eq "" ? 1 : [dict get $unit_bit $unit])}]
        }
        foreach load_inst $next {
            if {[dict exists $reach $load_inst]} {
                set mask [expr {$mask | [dict get $reach $load_inst]}]
            } else {
                incr loops
            }
        }
        dict set reach $inst $mask
        set stack [lrange $stack 0 end-1]
    }
    incr done
    if {$done % 20000 == 0} {
        puts "instance table: $done logic cells traced"
    }
}
if {$loops} {
    fail "$loops fanouts of logic cells close a combinational loop"
}

# Count the distinct end pins of each unit in a cone, walking with a
# procedure that returns {ends cells}
proc cone_pins {start walk} {
    set pins [dict create]
    set seen [dict create $start 1]
    set pending [list $start]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        lassign [$walk $inst] ends cells
        foreach end $ends {
            dict set pins [lindex $end 0] [lindex $end 1]
        }
        foreach cell $cells {
            if {![dict exists $seen $cell]} {
                dict set seen $cell 1
                lappend pending $cell
            }
        }
    }
    set totals [dict create]
    foreach unit [dict values $pins] {
        if {$unit ne ""} {
            dict incr totals $unit
        }
    }
    return $totals
}

# Return the units with the highest count, in table order
proc leaders {totals candidates} {
    set best 0
    foreach unit $candidates {
        if {[dict exists $totals $unit]} {
            set best [expr {max($best, [dict get $totals $unit])}]
        }
    }
    set found {}
    foreach unit $candidates {
        if {[dict exists $totals $unit] && [dict get $totals $unit] == $best} {
            lappend found $unit
        }
    }
    return $found
}

# Give a cell that reaches one unit to that unit. A cell that reaches
# several goes to the unit with the most sink pins in its fanout cone. On a
# tie it goes to the unit with the most source pins in its fanin cone, which
# puts the inverters behind the ingress write bus registers in u_ingress and
# not in the first bank, and failing that to the first tied unit.
proc cone_unit {start} {
    set tied [leaders [cone_pins $start fanout] $::units]
    if {[llength $tied] > 1} {
        set sources [leaders [cone_pins $start fanin] $::units]
        if {[llength $sources] == 1} {
            incr ::by_fanin
            return [lindex $sources 0]
        }
        incr ::by_order
    }
    return [lindex $tied 0]
}

# Scan chain ends
set flow_buffers [lsearch -all -inline -not $transparent logic]

# Return whether a cell drives nothing but scan outputs, through buffers
# that the flow added
proc drives_scan_outputs_only {start} {
    set ports 0
    set pending [list $start]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach far [$net getITerms] {
                if {![$far isInputSignal]} {
                    continue
                }
                if {[dict get $::class_of [$far getInst]] ni $::flow_buffers} {
                    return 0
                }
                lappend pending [$far getInst]
            }
            foreach bterm [$net getBTerms] {
                if {![regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
                    return 0
                }
                incr ports
            }
        }
    }
    return [expr {$ports > 0}]
}

# Return the unit of the one scan flop whose QN feeds a cell through flow
# buffers, or an empty string
# Repair can turn synthesis' inverter behind a chain's last flop into the
# first half of an inverter pair to the scan output, as in run R7, so the
# inverter then carries that flop's state alone.
proc chain_end_unit {start} {
    set flops {}
    set pending [list $start]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return ""
                }
            }
            foreach far [$net getITerms] {
                if {![$far isOutputSignal]} {
                    continue
                }
                set far_inst [$far getInst]
                set class [dict get $::class_of $far_inst]
                if {$class in $::flow_buffers} {
                    lappend pending $far_inst
                } elseif {[regexp {^u_[a-z0-9]+ registers$} $class] && [[$far getMTerm] getName] eq "QN"
                        && [regexp {^SDF} [[$far_inst getMaster] getName]]} {
                    lappend flops $far_inst
                } else {
                    return ""
                }
            }
        }
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] != 1} {
        return ""
    }
    return [end_unit [lindex $flops 0]]
}

set shared [dict create]
set chain_ends {}
set unchained {}
set by_fanin 0
set by_order 0
set unattributed {}
set attributed [dict create]
foreach inst $logic_cells {
    set mask [dict get $reach $inst]
    set reached {}
    foreach unit $units {
        if {$mask & [dict get $unit_bit $unit]} {
            lappend reached $unit
        }
    }
    if {$mask == 0} {
        set class unloaded
    } elseif {[llength $reached] == 0 && [drives_scan_outputs_only $inst]} {
        set unit [chain_end_unit $inst]
        if {$unit eq ""} {
            lappend unchained [$inst getName]
            set class other
        } else {
            lappend chain_ends "[$inst getName] ($unit)"
            set class "$unit logic"
        }
    } elseif {[llength $reached] == 0} {
        lappend unattributed [$inst getName]
        set class other
    } elseif {[llength $reached] == 1} {
        set class "[lindex $reached 0] logic"
    } else {
        set class "[cone_unit $inst] logic"
        dict incr shared $class
    }
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    dict set attributed $inst $class
    count_in $class $area
}

# Classes change only now, so that every cone above passes through logic
dict for {inst class} $attributed {
    dict set class_of $inst $class
}
puts "instance table: [llength $chain_ends] logic cells carry a chain's last scan flop to its scan output and go to that flop's unit[expr {[llength $chain_ends] ? ", such as [lindex $chain_ends 0]" : ""}]"
puts "instance table: [tcl::mathop::+ 0 {*}[dict values $shared]] logic cells reach several units, $by_fanin of them go by their fanin and $by_order by table order"

# Rows of the table, by section
set rows {}
foreach unit $units {
    lappend rows [list "units" "$unit registers" "$unit registers"]
    lappend rows [list "units" "$unit logic" "$unit logic"]
}
lappend rows {*}{
    {units unloaded "logic that drives no load"}
    {units macro "SRAM macros"}
    {physical tap "taps and end caps"}
    {clock clock_tree "tree builder buffers (clkbuf*)"}
    {clock clock_trunk "trunk buffers (clock_trunk_buffer*)"}
    {clock clock_hub "ungated branch root at the hub (clock_free_root)"}
    {clock clock_balance "balancing buffers (clock_balance*)"}
    {clock clock_sram "SRAM clock buffers (*_clock_buffer)"}
    {clock clock_gate "regional clock gates"}
    {clock clock_mux "scan clock muxes and their select inverters"}
    {clock clock_port "scan clock port buffer"}
    {hold hold_func "func-mode hold buffers (hold*)"}
    {hold hold_shift "shift-mode hold buffers"}
    {repair repair_rebuffer "rebuffering (rebuffer*)"}
    {repair repair_split "load splitting (split*)"}
    {repair repair_wire "long wires (wire*)"}
    {repair repair_max_length "wire length (max_length*)"}
    {repair repair_load_slew "slew (load_slew*)"}
    {repair repair_remap "remapped logic (remap*)"}
    {repair port_input "input port buffers (input*)"}
    {repair port_added "input port buffers added after placement (port_buffer*)"}
    {repair port_output "output port buffers (output*)"}
    {scan scan_buffer "scan port and drive buffers"}
    {scan scan_lockup "lock-up latches"}
    {physical spare "spare cells and their tie cells (spare_*)"}
    {other other "other"}
}

# Check that the rows add up to the placed instances
set total 0
set total_area 0.0
foreach row $rows {
    set key [lindex $row 1]
    if {[dict exists $counts $key]} {
        incr total [dict get $counts $key]
        set total_area [expr {$total_area + [dict get $areas $key]}]
    }
}
dict for {key count} $counts {
    if {$count != 0 && [lsearch -index 1 $rows $key] < 0} {
        fail "class $key has $count instances and no row"
    }
}
puts "instance table: rows hold $total instances, [format %.1f $total_area] um2"

# Write the table
file mkdir $report_dir
set csv [open $report_dir/instance_table.csv w]
puts $csv "section,row,instances,area_um2,shared_logic"
set rst [open $report_dir/instance_table.rst w]
set rule "==================================================  =========  ==========  ======"
puts $rst "Placed instances of [file tail $database]"
puts $rst [string repeat = [string length "Placed instances of [file tail $database]"]]
puts $rst ""
puts $rst "Written by scripts/instance_table.tcl from $database."
puts $rst ""
puts $rst $rule
puts $rst [format "%-50s  %9s  %10s  %6s" Row Instances "Area (um2)" Shared]
puts $rst $rule
foreach row $rows {
    lassign $row section key label
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set area [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
    set share [expr {[dict exists $shared $key] ? [dict get $shared $key] : ""}]
    puts $csv [join [list $section "\"$label\"" $count [format %.3f $area] $share] ,]
    puts $rst [string trimright [format "%-50s  %9d  %10.1f  %6s" $label $count $area $share]]
    puts [format "instance table: %-9s %-50s %7d %9.1f um2" $section $label $count $area]
}
puts $csv [join [list total "\"placed instances\"" $total [format %.3f $total_area] ""] ,]
puts $rst [string trimright [format "%-50s  %9d  %10.1f" "placed instances" $total $total_area]]
puts $rst $rule
puts $rst ""
puts $rst "Fill and decap cells, not counted as placed instances: $fill_count, [format %.1f $fill_area] um2."
if {$shift_list ne ""} {
    puts $rst "Shift-mode hold buffers as listed in $shift_list."
}
close $csv
close $rst
puts "instance table: fill and decap cells $fill_count, [format %.1f $fill_area] um2, not counted"
puts "instance table: written to $report_dir/instance_table.rst and .csv"

# Write every placed instance with its unit and box
# end_unit leaves out logic cells, because the cone walks must not end at
# them, so the unit of a logic cell is read from its class here.
set places [expr {[info exists ::env(TABLE_PLACES)] ? $::env(TABLE_PLACES) : ""}]
set outline [expr {[info exists ::env(TABLE_OUTLINE)] ? $::env(TABLE_OUTLINE) : ""}]
if {$places ne "" && $outline eq ""} {
    fail "TABLE_PLACES is set without TABLE_OUTLINE"
}
if {$places ne ""} {
    set handle [open $places w]
    puts $handle "name,unit,class,x_um,y_um,width_um,height_um"
    dict for {inst class} $class_of {
        set unit [end_unit $inst]
        regexp {^(u_[a-z0-9]+) logic$} $class -> unit
        set box [$inst getBBox]
        puts $handle [format {"%s",%s,%s,%.3f,%.3f,%.3f,%.3f} [$inst getName] $unit $class \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    }
    close $handle
    puts "instance table: [dict size $class_of] instances with unit and box written to $places"

    # Write the die and core
    set handle [open $outline w]
    puts $handle "area,x_um,y_um,width_um,height_um"
    foreach {area box} [list die [$block getDieArea] core [$block getCoreArea]] {
        puts $handle [format {%s,%.3f,%.3f,%.3f,%.3f} $area \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    }
    close $handle
    puts "instance table: die and core written to $outline"
}

# Judge the table
set failures {}
if {$total != $placed} {
    lappend failures "the rows hold $total instances against $placed placed"
}
if {$expected ne "" && $placed != $expected} {
    lappend failures "$placed placed instances against the expected $expected"
}
if {[llength $unknown]} {
    lappend failures "[llength $unknown] instances fit no rule, such as [lindex $unknown 0]"
}
if {[llength $unattributed]} {
    lappend failures "[llength $unattributed] logic cells reach only sinks outside the units, such as [lindex $unattributed 0]"
}
if {[llength $unchained]} {
    lappend failures "[llength $unchained] logic cells drive only scan outputs and are fed by no single scan flop, such as [lindex $unchained 0]"
}
foreach failure $failures {
    puts "instance table: miss $failure"
}
if {[llength $failures]} {
    fail "[llength $failures] checks failed"
}
puts "instance table: PASS $placed placed instances"
