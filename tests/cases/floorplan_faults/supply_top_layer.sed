# target: def
# expect: layers
/^SPECIALNETS/,/^END SPECIALNETS/s/\(ROUTED\|NEW\) M9 /\1 M7 /g
