# Floorplan summary and DEF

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
