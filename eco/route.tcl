# ECO routing

# Read the repaired layout
read_db $::env(ECO_SHIFT_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

# Read the changed nets
set changed {}
set net_file [open $::env(ECO_CHANGED_NETS)]
while { [gets $net_file name] >= 0 } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "Changed net $name is not in the database."
  }
  lappend changed $net
}
close $net_file
puts "eco route: [llength $changed] changed nets"

# Route the changed nets globally
# Each changed net loses its old wires and is connected again, so the
# incremental router takes it as a net to route and leaves every other net
# on its wires.
global_route -start_incremental
set wired 0
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wired
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco route: wires of $wired changed nets removed"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# Route in detail
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# Fill the rows again
filler_placement $::env(ECO_FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_ROUTE_DB)
