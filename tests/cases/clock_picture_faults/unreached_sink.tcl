# Cut the clock pin of one scan flop off its net
# A name without escaped brackets is taken, since the timer prints none.
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match {*\\*} [$inst getName]]
            && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        puts "unreached sink: [$inst getName]/CLK"
        $clock disconnect
        break
    }
}
