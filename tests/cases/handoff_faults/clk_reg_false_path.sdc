
# Cut every path into clk_reg
set_false_path -to [get_clocks clk_reg]
