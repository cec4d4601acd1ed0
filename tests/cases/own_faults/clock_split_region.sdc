# Give the host1 gate 80 ps, about 50 ps more than its own delay, which
# moves its region's mean past the split
set_assigned_delay -cell -from [get_pins u_clocks.u_host1_gate.u_icg/CLK] \
    -to [get_pins u_clocks.u_host1_gate.u_icg/GCLK] 80
