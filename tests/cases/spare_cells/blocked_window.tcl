# Floorplan with one blocked spare window

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Block the window of grid point c15r05 at a 10 um pitch, at (153.94, 56.35)
# um, except for a 1 um gap at the point itself, so that the point is free
# and no group fits beside it
foreach box {{140.0 50.0 153.5 63.0} {154.5 50.0 168.0 63.0}} {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}
write_db $::env(SPARE_OUT)
