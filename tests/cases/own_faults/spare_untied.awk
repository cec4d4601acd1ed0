# Feed the scan input of one spare flip-flop from scan_en in the netlist (-v flop=NAME)
$2 == flop || $2 == "\\" flop { inside = 1 }
inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); cut++ }
inside && /\);/ { inside = 0 }
{ print }
END { if (!cut) exit 1 }
