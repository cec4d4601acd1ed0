# target: def
# expect: scan
0,/( [^ ]* SE ) /{/( [^ ]* SE ) /s/( [^ ]* SE ) //}
