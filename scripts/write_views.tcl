# Hand-off views of one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set out_dir $::env(VIEW_DIR)

proc fail {message} {
  puts "views: error $message"
  exit 1
}

source $::env(VIEW_READ_LAYOUT)
read_corner_libraries $platform $corner
read_layout $platform $results/6_final.odb

# Drop the port drivers from the constraints. A driving cell would be
# counted into every arc of the model, which hides hold at the chip level.
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc_file $out_dir/tabor_bfu_views.sdc
set sdc [open $sdc_file w]
foreach line $lines {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_file
read_spef $results/6_final.spef

# Write the timing model of this corner
write_timing_model -library_name tabor_bfu_$corner $out_dir/tabor_bfu_$corner.lib
puts "views: wrote $out_dir/tabor_bfu_$corner.lib"

# Write the abstract once, with the slow corner
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/tabor_bfu.lef
  puts "views: wrote $out_dir/tabor_bfu.lef"
}
