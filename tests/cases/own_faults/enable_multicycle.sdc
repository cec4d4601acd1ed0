# Give the buffer gate enable two cycles
set_multicycle_path 2 -setup -to [get_pins u_clocks.u_buffer_gate.u_icg/ENA]
