# Die and core from utilization

source $::env(DESIGN_FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add up cell and macro area, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set twin_master [$db findMaster $twin]
    if { $twin_master eq "NULL" } {
      utl::error FLW 502 "Scan twin $twin of [$master getName] is not in the libraries."
    }
    set area [expr { double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu) }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# Size the core at the target utilization and aspect ratio
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { sqrt($core_area / $aspect) }]
set height [expr { $aspect * $width }]

# Snap the width to a whole number of site pairs and the height to rows.
# Site pairs keep the core edge on both the site and the M1 track grid.
set site_pair 0.108
set row_height 0.27
set width [expr { round($width / $site_pair) * $site_pair }]
set height [expr { round($height / $row_height) * $row_height }]
puts [format "floorplan: netlist at %.0f%% utilization gives a core of %.3f x %.3f um" \
  [expr { 100.0 * $utilization }] $width $height]

# Take the frozen outline where one is set
if { [info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne "" } {
  lassign $::env(FLOORPLAN_CORE_SIZE) width height
  foreach {size step} [list $width $site_pair $height $row_height] {
    if { abs($size / $step - round($size / $step)) > 1e-6 } {
      utl::error FLW 503 "Frozen core size $size um is off its grid of $step um."
    }
  }
  puts [format "floorplan: frozen core %.3f x %.3f um" $width $height]
}

set margin $::env(FLOORPLAN_MARGIN)
set core_x1 [expr { $margin + $width }]
set core_y1 [expr { $margin + $height }]
set die_x1 [expr { $core_x1 + $margin }]
set die_y1 [expr { $core_y1 + $margin }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]

puts [format "floorplan: cells %.1f um2 with scan flops, %d macros %.1f um2" \
  $cell_area $macro_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, die %.3f x %.3f um" \
  $width $height [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }] \
  $die_x1 $die_y1]
