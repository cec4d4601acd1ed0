# target: def
# expect: pins
/^ *- ing_tdata\[300\] + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 5000 )/
