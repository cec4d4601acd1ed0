# Rebuffering by load and source

proc fail {message} {
    puts "rebuffer loads: FAIL $message"
    exit 1
}

set database $::env(REBUFFER_DB)
set out_file $::env(REBUFFER_OUT)
set pattern {^rebuffer[0-9]+$}
if {[info exists ::env(REBUFFER_PATTERN)] && $::env(REBUFFER_PATTERN) ne ""} {
    set pattern $::env(REBUFFER_PATTERN)
}
if {[catch {regexp -- $pattern ""}]} {
    fail "bad name pattern $pattern"
}
if {![file isfile $database]} {
    fail "missing database $database"
}
read_db $database
set block [ord::get_db_block]

# Sort every cell by its master
# Buffers and inverters of any name are passed through, so a chain of
# repair buffers counts once, at the cells that it finally drives.
set kind [dict create]
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        set cell_kind macro
    } elseif {[$master getType] ne "CORE" || [regexp {^(TAP|FILLER|DECAP)} $master_name]} {
        set cell_kind physical
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
        set cell_kind register
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        set cell_kind buffer
    } else {
        set cell_kind logic
    }
    dict set kind $name $cell_kind
    if {[regexp -- $pattern $name]} {
        if {$cell_kind ne "buffer"} {
            fail "$name is a $master_name, not a buffer"
        }
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    fail "no instance of $database matches $pattern"
}
puts "rebuffer loads: [llength $buffers] buffers in [file tail $database]"

# Name the label of an end pin
# Registers and macros carry the unit of their name, and ports the group of theirs.
proc unit_of {name} {
    if {[regexp {^(u_[a-z]+[0-9]*)\.} $name -> unit]} {
        return $unit
    }
    return "top"
}
proc port_group {name} {
    if {[regexp {^([a-z]+[0-9])_} $name -> group]} {
        return "$group ports"
    }
    regsub {\[[0-9]+\]$} $name {} base
    return "$base port"
}
proc macro_pin {mterm} {
    switch -glob -- [$mterm getName] {
        wd_in* { return "data" }
        addr_in* { return "address" }
        w_mask_in* { return "mask" }
        we_in* - ce_in* { return "we/ce" }
        rd_out* { return "read data" }
    }
    return [$mterm getName]
}
proc end_label {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    switch [dict get $::kind $name] {
        macro { return "[unit_of $name] SRAM [macro_pin [$iterm getMTerm]]" }
        register {
            switch [[$iterm getMTerm] getName] {
                SE { return "scan enable" }
                SI { return "[unit_of $name] scan in" }
            }
            return [unit_of $name]
        }
    }
    return ""
}

# Give each label one bit, so that a cone's labels are a bit mask
set label_bit [dict create]
set labels {}
proc bit_of {label} {
    if {![dict exists $::label_bit $label]} {
        dict set ::label_bit $label [expr {1 << [llength $::labels]}]
        lappend ::labels $label
    }
    dict get $::label_bit $label
}
proc labels_of {mask} {
    set found {}
    foreach label $::labels {
        if {$mask & [dict get $::label_bit $label]} {
            lappend found $label
        }
    }
    return $found
}

# List the pins beside a cell on its output side (out) or input side (in)
proc beside {inst side} {
    lassign [expr {$side eq "out" ? {isOutputSignal isInputSignal OUTPUT} : {isInputSignal isOutputSignal INPUT}}] \
        own far port_type
    set pins {}
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![$iterm $own] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other $far]} {
                lappend pins $other
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq $port_type} {
                lappend ports [$bterm getName]
            }
        }
    }
    list $pins $ports
}

# Find the labels that a cell reaches through buffers and logic
# One pass with a stack keeps the mask of every cell seen, so each cone is walked once.
set reach_out [dict create]
set reach_in [dict create]
set loops 0
proc reach {start side} {
    upvar #0 [expr {$side eq "out" ? "reach_out" : "reach_in"}] memo
    set stack [list $start]
    set open [dict create]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set name [$inst getName]
        if {[dict exists $memo $name]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign [beside $inst $side] pins ports
        set mask 0
        set waiting 0
        foreach pin $pins {
            set other [$pin getInst]
            set other_name [$other getName]
            set other_kind [dict get $::kind $other_name]
            if {$other_kind in {buffer logic}} {
                if {[dict exists $memo $other_name]} {
                    set mask [expr {$mask | [dict get $memo $other_name]}]
                } elseif {[dict exists $open $other_name]} {
                    incr ::loops
                } else {
                    lappend stack $other
                    set waiting 1
                }
            } elseif {[set label [end_label $pin]] ne ""} {
                set mask [expr {$mask | [bit_of $label]}]
            }
        }
        if {$waiting} {
            dict set open $name 1
            continue
        }
        foreach port $ports {
            set mask [expr {$mask | [bit_of [port_group $port]]}]
        }
        dict set memo $name $mask
        dict unset open $name
        set stack [lrange $stack 0 end-1]
    }
    dict get $memo [$start getName]
}

# Name a set of labels in one class
# Labels of one family (the four host readers, say) join under its name.
proc family_of {label} {
    foreach {pattern family} {
        {^u_host[0-9]$}                "host readers"
        {^u_host[0-9] scan in$}        "host reader scan inputs"
        {^u_bank[0-9] SRAM read data$} "SRAM read data"
        {^u_bank[0-9] SRAM }           "SRAM inputs"
        {^u_bank[0-9]$}                "bank registers"
        {^u_credit[0-9]$}              "credit trackers"
        {^dma[0-9] ports$}             "host ports"
        {^crd[0-9] ports$}             "credit ports"
    } {
        if {[regexp $pattern $label]} {
            return $family
        }
    }
    return $label
}
proc class_of {mask} {
    set found [labels_of $mask]
    if {![llength $found]} {
        return "no load"
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    set families [lsort -unique [lmap label $found { family_of $label }]]
    if {[llength $families] == 1} {
        return "several [lindex $families 0]"
    }
    if {[llength $families] == 2} {
        return [join $families " and "]
    }
    return "three or more kinds"
}

# Sort each buffer by what its cone drives and by what feeds it
set handle [open $out_file w]
puts $handle "buffer\tcell\tload\tsource\tload_labels\tsource_labels"
set loads [dict create]
set sources [dict create]
set pairs [dict create]
set done 0
foreach inst $buffers {
    set load_mask [reach $inst out]
    set source_mask [reach $inst in]
    set load [class_of $load_mask]
    set source [class_of $source_mask]
    dict incr loads $load
    dict incr sources $source
    dict incr pairs "$source -> $load"
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $load $source \
        [join [labels_of $load_mask] ,] [join [labels_of $source_mask] ,]] \t]
    incr done
    if {$done % 5000 == 0} {
        puts "rebuffer loads: $done buffers traced"
    }
}
close $handle
if {$loops} {
    puts "rebuffer loads: $loops fanout edges close a combinational loop and were left out"
}

# Report the counts
foreach {title counts} [list load $loads source $sources pair $pairs] {
    foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $counts { list $key $count }]] {
        puts [format "rebuffer loads: %s %-50s %6d" $title [lindex $entry 0] [lindex $entry 1]]
    }
}
set total [tcl::mathop::+ {*}[dict values $loads]]
if {$total != [llength $buffers]} {
    fail "$total buffers sorted against [llength $buffers] found"
}
puts "rebuffer loads: PASS [llength $buffers] buffers written to $out_file"
