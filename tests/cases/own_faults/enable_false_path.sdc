# Cover the host2 gate enable with a false path
set_false_path -to [get_pins u_clocks.u_host2_gate.u_icg/ENA]
