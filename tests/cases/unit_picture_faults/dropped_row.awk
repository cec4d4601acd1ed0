# Leave out the first instance
NR != 2 { print }
