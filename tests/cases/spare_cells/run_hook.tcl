# Spare cell hook on a copy

read_db $::env(SPARE_DB)
source $::env(DESIGN_FLOW_DIR)/spare_cells.tcl
