# target: def
# expect: scan
0,/ SDFHx1_ASAP7_75t_[A-Z]* /{/ SDFHx1_ASAP7_75t_[A-Z]* /s/ SDFHx1_ASAP7_75t_\([A-Z]*\) / DFFHQNx1_ASAP7_75t_\1 /}
