# Delay the host1 gate enable by 900 ps on its last wire
set enable_pin [get_pins u_clocks.u_host1_gate.u_icg/ENA]
set enable_driver [get_pins -of_objects [get_nets -of_objects $enable_pin] -filter "direction == output"]
set_assigned_delay -net -from $enable_driver -to $enable_pin 900
