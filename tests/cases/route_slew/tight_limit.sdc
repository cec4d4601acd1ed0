# A slew limit that no cell of the layout meets
set_max_transition 20 [current_design]
