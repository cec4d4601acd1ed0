# Load a routed database as the routing step does and run the slew step
# Inputs from the environment: PLATFORM_DIR, SLEW_DB, SLEW_SDC, RESULTS_DIR
# and RCX_RULES.
define_corners slow fast
foreach corner {SS FF} name {slow fast} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty -corner $name [lindex $files 0]
    }
  }
  read_liberty -corner $name $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
source flow/route_slew.tcl
