# target: def
# expect: layers
/^ *- reg_req + NET/,/;/s/+ LAYER M5 /+ LAYER M8 /
