# Shift-mode hold repair

source [file join [file dirname [info script]] region_members.tcl]

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_DB)

# Time the built tree in shift mode
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires on M5, as the tree step did
# With the platform's clock wire the trees read slower than in the func
# repair, and this pass mended hold misses into the SRAMs that the func
# repair and the sign-off do not see.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold at both corners
# The func repair never sees the scan inputs, which func mode holds at 0, so
# their paths into the first flop of each chain are mended here. The scan
# links between flip-flops run through the same trees as in func mode, where
# that repair already holds them, so this repair session alone leaves out
# their hold checks. Sign-off times every one of them in shift mode.
set scan_links [get_pins -quiet */SI]
if { [llength $scan_links] == 0 } {
  error "No scan input pins found."
}
set_false_path -hold -from [all_registers -edge_triggered -clock_pins] -to $scan_links
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Give the scan input ports a wider margin
# Their wires from the south edge change most in routing: at 15 ps one
# still missed by 3 ps after routing.
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin $::env(SCAN_IN_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Name the new buffers after this stage
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst rename shift_hold_$added
    incr added
  }
}
puts "shift hold: $added buffers added"

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(SHIFT_DB)
