# Put the first instance in a unit that has no colour
BEGIN { FS = OFS = "," }
NR == 2 { $2 = "u_spare" }
{ print }
