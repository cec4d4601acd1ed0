# Move the first instance far east of the die
BEGIN { FS = OFS = "," }
NR == 2 { $4 = "1000.000" }
{ print }
