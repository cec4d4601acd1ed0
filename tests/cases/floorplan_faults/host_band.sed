# target: def
# expect: pins
/^ *- dma0_tvalid + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 5000 )/
