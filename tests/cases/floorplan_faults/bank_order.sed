# target: def
# expect: macros
/ fakeram7_64x256 /{
s/u_bank0\([^0-9]\)/u_bank9\1/
s/u_bank3\([^0-9]\)/u_bank0\1/
s/u_bank9\([^0-9]\)/u_bank3\1/
}
