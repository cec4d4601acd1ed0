# Tabor-BFU scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds scan_mode high, so every clock root takes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high keeps every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# Scan flop data checks
# With SE at 1 the scan flop's next state is SI alone, so shift mode never
# loads D. The cells' Liberty conditions the D checks on !SE but also gives
# them an unconditioned default arc, which the timer keeps, so the D checks
# are switched off here. SI keeps its checks, and func mode times D.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*_ASAP7_75t_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Every port against the test controller
set scan_reference [at_mean_arrival scan_clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -max 3000 $test_inputs
set_input_delay {*}$scan_reference -min 0 $test_inputs
set_output_delay {*}$scan_reference -max 3000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
