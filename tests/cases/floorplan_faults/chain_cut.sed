# target: def
# expect: chains
s/( PIN scan_out\[3\] )/( PIN scan_out_open )/
