# Give the host2 gate a name outside the regional pattern
set gate [[ord::get_db_block] findInst u_clocks.u_host2_gate.u_icg]
if {$gate eq "NULL" || ![$gate rename u_clocks.u_spare_gate.u_icg]} {
    error "cannot rename the host2 gate"
}
