# Layout netlist for the equivalence check

read_db $::env(EQUIV_ODB)

# Take the scan outputs off, as the reference has none
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Leave out the tap cells, which have no logic
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(EQUIV_NETLIST)
