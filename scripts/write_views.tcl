# Hand-off views of one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set spef $::env(VIEW_SPEF)
set out_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)

proc fail {message} {
  puts "views: error $message"
  exit 1
}

source $::env(VIEW_READ_LAYOUT)
require_inputs [list $database $spef $::env(VIEW_SDC)]
read_corner_libraries $platform $corner
read_layout $platform $database
puts "views: corner $corner, database [file tail $database]"

# Read the routed parasitics ahead of the constraints
# The port delays count from a reference pin that the constraints pick by
# its clock arrival, which needs the wires.
read_spef $spef
puts "views: parasitics $spef"

# Drop the port drivers from the constraints. A driving cell would be
# counted into every arc of the model, which hides hold at the chip level.
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc_file $work_dir/tabor_bfu_views_$corner.sdc
set sdc [open $sdc_file w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
  } else {
    puts $sdc $line
  }
}
close $sdc
if {!$dropped} {
  fail "no set_driving_cell line in $::env(VIEW_SDC)"
}
read_sdc $sdc_file

# Write the timing model of this corner
write_timing_model -library_name tabor_bfu_$corner $out_dir/tabor_bfu_$corner.lib
puts "views: wrote $out_dir/tabor_bfu_$corner.lib"
if {$corner ne "SS"} {
  exit 0
}

# Write the abstract and the netlists once, with the slow corner
write_abstract_lef -bloat_occupied_layers $out_dir/tabor_bfu.lef
puts "views: wrote $out_dir/tabor_bfu.lef"

write_verilog -include_pwr_gnd $out_dir/tabor_bfu_lvs.v
puts "views: wrote $out_dir/tabor_bfu_lvs.v"

# List the cells without logic: fill, decap, taps and end caps
set physical {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr physical_count
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
if {!$physical_count} {
  fail "the layout has no fill, tap or end cap cells"
}
puts "views: $physical_count physical cells of [llength $physical] kinds left out of the simulation netlist"
write_verilog -remove_cells $physical $out_dir/tabor_bfu.v
puts "views: wrote $out_dir/tabor_bfu.v"
