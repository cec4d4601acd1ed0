# Take the first placed standard cell out of the placement
/^COMPONENTS/,/^END COMPONENTS/ {
    /_ASAP7_75t_[LR] + PLACED/ {
        s/+ PLACED ( [0-9-]* [0-9-]* ) [A-Z]* ;/+ UNPLACED ;/
        :rest
        n
        b rest
    }
}
