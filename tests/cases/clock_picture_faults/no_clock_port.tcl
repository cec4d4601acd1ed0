# Rename the clk_core port
set port [[ord::get_db_block] findBTerm clk_core]
if {$port eq "NULL" || ![$port rename clk_spare]} {
    error "cannot rename clk_core"
}
