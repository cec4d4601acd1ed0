# Put the SE pin of one flop behind a new inverter on the scan_en tree (-v flop=NAME)
BEGIN {
    for (i = 1; i <= length(flop); i++) {
        c = substr(flop, i, 1)
        name = name ((c == "[" || c == "]") ? "\\" c : c)
    }
    pin = "( " name " SE )"
}
($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";" { $2 = $2 + 1 }
$1 == "-" && $2 == name {
    for (i = 3; i < NF; i++) {
        if ($i == "PLACED" || $i == "FIXED") { x = $(i + 2); y = $(i + 3) }
    }
}
/^END COMPONENTS/ { print "    - scan_fault_inverter INVx1_ASAP7_75t_R + PLACED ( " x " " y " ) N ;" }
index($0, pin) && !moved {
    at = index($0, pin)
    $0 = substr($0, 1, at - 1) "( scan_fault_inverter A )" substr($0, at + length(pin))
    moved = 1
}
/^END NETS/ { print "    - scan_fault_enable ( scan_fault_inverter Y ) " pin " + USE SIGNAL ;" }
{ print }
END { if (!moved || x == "") exit 1 }
