# Slow the host0 gate by 200 ps, which makes its whole region late
set_assigned_delay -cell -from [get_pins u_clocks.u_host0_gate.u_icg/CLK] \
    -to [get_pins u_clocks.u_host0_gate.u_icg/GCLK] 200
