# Scan flop swap

source $::env(DESIGN_FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error FLW 503 "Port scan_en is missing or has no net."
}
set scan_enable_net [$scan_enable getNet]

# Collect the flops first, because the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin [scan_twin $name]
  if { $twin ne "" && $twin ne $name } {
    lappend flops $inst
  }
}

# Replace each flop by its twin under the same name, with SE on scan_en. SI
# takes the flop's own QN until the chains are stitched after global
# placement, which stands in for the short hop from the previous flop of a
# chain and leaves the data paths without a second endpoint.
set added_area 0
array set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if { $twin eq "NULL" } {
    utl::error FLW 504 "Scan twin of [$master getName] is not in the libraries."
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm isSpecial] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin {CLK D QN} {
    if { ![dict exists $nets $pin] } {
      utl::error FLW 505 "Flop $name has no net on pin $pin."
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect [dict get $nets CLK]
  [$scan_flop findITerm D] connect [dict get $nets D]
  [$scan_flop findITerm QN] connect [dict get $nets QN]
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable_net
  set added_area [expr { $added_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] }]
  incr swapped([$master getName]>[$twin getName])
}

# Report the swap by master
foreach pair [lsort [array names swapped]] {
  puts [format "scan swap: %6d %s" $swapped($pair) [string map {> " -> "} $pair]]
}
puts [format "scan swap: %d flops, cell area grew by %.1f um2" \
  [llength $flops] [expr { double($added_area) / ($dbu * $dbu) }]]

# Check the outcome against the floorplan's target
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
puts [format "scan swap: utilization after the swap %.2f%%" [expr { 100.0 * $cell_area / $core_area }]]
