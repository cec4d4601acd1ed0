# Swap the flops at positions 10 and 11 of chain 3 in the chain file
BEGIN { FS = OFS = "\t" }
$1 == 3 && $2 == 10 { held = $0; next }
$1 == 3 && $2 == 11 { split(held, first, "\t"); print $1, 10, $3, $4, $5, $6; print first[1], 11, first[3], first[4], first[5], first[6]; next }
{ print }
