# Hold scan_mode low in shift mode, so that scan_clk reaches no clock root
s/^set_case_analysis 1 \[get_ports scan_mode\]/set_case_analysis 0 [get_ports scan_mode]/
