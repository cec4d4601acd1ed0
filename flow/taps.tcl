# Tap and end cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cut the rows by the halo that the macro placement gave the SRAMs
set face_halo 0
set row_halo 0
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if { [[$inst getMaster] getType] eq "BLOCK" && $halo ne "NULL" } {
    set face_halo [expr { max($face_halo, double([$halo xMin]) / $dbu) }]
    set row_halo [expr { max($row_halo, double([$halo yMin]) / $dbu) }]
  }
}

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $face_halo \
  -halo_width_y $row_halo
