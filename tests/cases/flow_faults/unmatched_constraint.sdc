# Small flow-check case with a constraint on a port that does not exist

create_clock -name clk -period 833 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {a b}]
set_output_delay -clock clk 100 [get_ports y]
