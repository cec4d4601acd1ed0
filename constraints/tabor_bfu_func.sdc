# Tabor-BFU functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_pcie
create_clock -name clk_pcie -period 1000 [get_ports clk_pcie]
set_clock_uncertainty -setup 30 [get_clocks clk_pcie]
set_clock_uncertainty -hold 8 [get_clocks clk_pcie]

# clk_reg
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds scan_mode low, so every clock root takes its own clock.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk and the scan inputs still outside shift mode.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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

# Mean clock arrivals
set core_reference [at_mean_arrival clk_core]
set pcie_reference [at_mean_arrival clk_pcie]
set reg_reference [at_mean_arrival clk_reg]

# Ingress stream
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core_reference -max 375 $ingress_inputs
set_input_delay {*}$core_reference -min 0 $ingress_inputs
set_output_delay {*}$core_reference -max 375 [get_ports ing_tready]
set_output_delay {*}$core_reference -min 0 [get_ports ing_tready]

# DMA write streams
set dma_inputs [get_ports -filter "direction == input" dma*]
set dma_outputs [get_ports -filter "direction == output" dma*]
set_input_delay {*}$core_reference -max 415 $dma_inputs
set_input_delay {*}$core_reference -min 0 $dma_inputs
set_output_delay {*}$core_reference -max 415 $dma_outputs
set_output_delay {*}$core_reference -min 0 $dma_outputs

# Credit streams
set credit_inputs [get_ports -filter "direction == input" crd*]
set credit_outputs [get_ports -filter "direction == output" crd*]
set_input_delay {*}$pcie_reference -max 500 $credit_inputs
set_input_delay {*}$pcie_reference -min 0 $credit_inputs
set_output_delay {*}$pcie_reference -max 500 $credit_outputs
set_output_delay {*}$pcie_reference -min 0 $credit_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_reference -max 2000 $register_inputs
set_input_delay {*}$reg_reference -min 0 $register_inputs
set_output_delay {*}$reg_reference -max 2000 $register_outputs
set_output_delay {*}$reg_reference -min 0 $register_outputs

# Scan outputs
# Each scan output shows the last flop of its chain in func mode too. Nothing samples it there, so it gets a nominal 100 ps outside delay against its flop's clock. Chain 15 ends on clk_pcie.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_reference -max 100 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$pcie_reference -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$pcie_reference -min 0 [get_ports {scan_out[15]}]

# Resets
# The resets are asynchronous at the pins and reach only the reset synchronizers, so they get a one-period bound and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_pcie_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pcie_n rst_reg_n}]

# clk_pcie to clk_core
# Credits cross by Gray-coded FIFO pointers and held FIFO words, so only the wire delay is bounded.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]

# clk_core to clk_pcie
# The FIFO read pointer returns to clk_pcie in Gray code through a synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]

# clk_reg to clk_core
# The register request crosses through a synchronizer, with address and data held until it is acknowledged.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg
# The acknowledge returns through a synchronizer, with the read data held until the request falls.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# clk_reg to clk_pcie
# Only the scan chain's lock-up latch joins these clocks, at an SI pin that scan_en leaves unused in func mode, so the path gets the same bound as the real crossings.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pcie]
