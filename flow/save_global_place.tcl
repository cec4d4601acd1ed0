# Scan chains and global placement DEF

source $::env(DESIGN_FLOW_DIR)/scan_stitch.tcl
source $::env(DESIGN_FLOW_DIR)/port_buffers.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
