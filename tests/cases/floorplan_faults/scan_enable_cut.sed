# target: def
# expect: scan
# Cut the scan enable of the first scan flop, whose synthesized name ends in
# an underscore, so that the clock gates' test pins are left alone.
0,/( [^ ]*_ SE ) /{/( [^ ]*_ SE ) /s/( [^ ]*_ SE ) //}
