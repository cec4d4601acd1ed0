# Give one synthesized logic cell a name that no rule knows
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
        $inst rename spare_gate_1
        break
    }
}
