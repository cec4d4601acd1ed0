# Small flow-check case with the output left without a delay

create_clock -name clk -period 833 [get_ports clk]
set_input_delay -clock clk 100 [get_ports a]
