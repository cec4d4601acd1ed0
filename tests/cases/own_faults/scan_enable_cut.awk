# Tie the scan enable of one flop low in the netlist (-v flop=NAME)
$2 == flop || $2 == "\\" flop { inside = 1 }
inside && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)"); cut++ }
inside && /\);/ { inside = 0 }
{ print }
END { if (!cut) exit 1 }
