# Take one synthesized logic cell out of the placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
        $inst setPlacementStatus UNPLACED
        break
    }
}
