# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid: rails on M1 and M2, straps on M5, M6 and M7, and a mesh
# on M8 and M9 with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps carry the mesh down to M6. A stack straight from M5 to M8 left
# M6 landings as tall as the M8 strap, over the deck's 640 nm M6 width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 by hand, because the generated arrays break the
# deck's via spacing there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs where the core's M5 straps cross their M4 supply pins, with
# the halo keeping the rails off the pin faces
set face_halo 0
set row_halo 0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if { [[$inst getMaster] getType] eq "BLOCK" && $halo ne "NULL" } {
    set face_halo [expr { max($face_halo, double([$halo xMin]) / $dbu) }]
    set row_halo [expr { max($row_halo, double([$halo yMin]) / $dbu) }]
  }
}
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $face_halo $row_halo $face_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}
