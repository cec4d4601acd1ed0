# target: def
# expect: pins
/^ *- clk_core + NET/,/;/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 5000 \1 )/
