# ECO 1 settings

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
