# target: def
# expect: utilization
s/ \(AO331x1\|NOR2xp67\|OA332x1\|AO32x1\|INVx1\)_ASAP7_75t_\([A-Z]*\) / BUFx16f_ASAP7_75t_\2 /
