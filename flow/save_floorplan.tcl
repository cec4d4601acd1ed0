# Floorplan summary and DEF

# Add the spare cells at the global level
# The flow sources this hook inside a procedure, and the spare cell
# script's procedures share its variables as globals.
uplevel #0 [list source $::env(DESIGN_FLOW_DIR)/spare_cells.tcl]

set block [ord::get_db_block]

# Report what the floorplan holds
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
dict for {type count} $counts {
  puts [format "floorplan: %6d instances of class %s" $count $type]
}
puts "floorplan: [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages"

write_def $::env(RESULTS_DIR)/2_floorplan.def
