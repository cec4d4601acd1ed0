# target: def
# expect: utilization
s/ SDFHx\([0-9]\)_ASAP7_75t_\([A-Z]*\) / TAPCELL_ASAP7_75t_\2 /
