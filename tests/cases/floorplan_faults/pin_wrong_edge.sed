# target: def
# expect: pins
/^ *- ing_tdata\[7\] + NET/,/;/s/FIXED ( [0-9]* /FIXED ( @DIE_X1@ /
