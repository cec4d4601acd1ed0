# target: def
# expect: utilization
s/ INVx1_ASAP7_75t_\([A-Z]*\) / BUFx16f_ASAP7_75t_\1 /
