# Tabor-BFU synthesis

set top tabor_bfu
set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register as written
# Later checks pair registers with the RTL by name, and scan needs each one as a flop of its own.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top -parameter FUNCTIONS_PER_HOST=$::env(FUNCTIONS_PER_HOST) {*}$::env(SYNTH_RTL)
link_design $top

# Keep the cells that the RTL instantiates
# Besides the SRAMs these are the clock gates and the clock-mux cells, which must keep their form on the clock path.
set placed_cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
    if {[llength [get_property $cell liberty_cell]]} {
        lappend placed_cells $cell
    }
}
puts "synth: keeping [llength $placed_cells] instantiated cells"
set_dont_touch $placed_cells

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
synthesize -stages $out_dir/stages

# Report area and paths
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $report_dir/paths.txt
report_checks -path_count 400 -format end -digits 1 > $report_dir/endpoints.txt
report_self_check > $report_dir/self_check.txt
puts "synth: [llength [get_cells -hierarchical *]] cells"

# Write the netlist
write_netlist $out_dir/$top.v
