# target: def
# expect: macros
0,/ fakeram7_64x256 .* FN /{/ fakeram7_64x256 .* FN /s/ FN / N /}
