# Bound the ingress gate enable by a max delay in place of its clock check
set_max_delay 700 -to [get_pins u_clocks.u_ingress_gate.u_icg/ENA]
