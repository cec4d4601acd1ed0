# target: def
# expect: halos
0,/ fakeram7_64x256 .* + HALO /{/ fakeram7_64x256 .* + HALO /s/ + HALO [0-9 ]*;/ ;/}
