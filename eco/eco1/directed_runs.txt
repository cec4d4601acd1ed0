# Directed runs of ECO 1: kind, then the run's plusargs
# A removed run must lose cycles on release 1.2 and none on the patched copy.
# A reported run is only tabled.

# Late cell at a copy boundary: 9, 10, 13 and 17 cells
removed +test=boundary +length=560
removed +test=boundary +length=600
removed +test=boundary +length=800
removed +test=boundary +length=1040

# The four cases in turn, then 13 cells with the writes a
# cycle later, which neither release may lose
reported +test=boundary

# 513 to 544 bytes, which may still start a copy a cycle late
reported +test=boundary +length=530

# Host contention alone, every wait within the bound
reported +test=copies +length=560

# Runs of frames of 32 bytes or less read at four positions
reported +test=capacity
