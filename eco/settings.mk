# ECO settings

# New flops share the clock leaves of their sibling's regional gate
ECO_LEAF_SINKS := 2

# A reused net with this many new loads or more gives them to a buffer
ECO_ISOLATION_BUFFER := BUFx2_ASAP7_75t_R
ECO_ISOLATION_LOADS := 3

# Repair of the changed nets
ECO_MAX_FANOUT := 16
ECO_SETUP_ROUNDS := 12
ECO_AREA_PER_PERIOD := 30
ECO_SLEW_MARGIN := 10

# Cells of the repair
# The patch's cells may take SLVT masters, which the release's flow keeps
# for its clock tree. The delay cells HB1xp67 to HB4xp67 serve hold only:
# the setup repair of run X6 used HB1xp67 as a buffer on three of the
# failing paths, at 40 to 56 ps each.
ECO_DONT_USE := $(filter-out *_ASAP7_75t_SL,$(FLOW_DONT_USE))
ECO_SETUP_DONT_USE := HB*_ASAP7_75t_*

# Start cells on a path whose estimated setup slack stays below this (ps)
# after the repair take the SLVT master of the same footprint, in place.
# The estimate ran 15 ps above the sign-off's figure in run X7 (15.3 ps
# against +0.05 ps at a goal of 15 ps), so the goal is twice that.
ECO_VT_SLACK := 30
ECO_VT_ROUNDS := 20

# Shift-mode hold: a delay cell in front of a new scan input only
ECO_SCAN_HOLD_CELL := HB1xp67_ASAP7_75t_R
ECO_SCAN_HOLD_ROUNDS := 6
