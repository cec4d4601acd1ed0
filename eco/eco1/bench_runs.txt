# Bench runs that the patched copy must pass with no lost beat
+test=boundary
+test=copies
