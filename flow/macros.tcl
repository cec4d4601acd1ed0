# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

# Sort the SRAMs into banks by instance name
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { [$master getName] ne "fakeram7_64x256" } {
    utl::error FLW 521 "Unexpected macro [$inst getName] of [$master getName]."
  }
  if { ![regexp {u_bank\[?([0-9]+)\]?\W(.*\W)?u_sram_(lo|hi)(\W|$)} [$inst getName] -> bank - half] } {
    utl::error FLW 522 "Macro [$inst getName] belongs to no bank half."
  }
  dict set srams $bank $half $inst
  set sram_master $master
}
set banks [lsort -integer [dict keys $srams]]
if { $banks ne {0 1 2 3} } {
  utl::error FLW 523 "Expected SRAMs for banks 0 to 3, found banks $banks."
}
set sram_width [expr { double([$sram_master getWidth]) / $dbu }]
set sram_height [expr { double([$sram_master getHeight]) / $dbu }]

# Put the lo and hi macros of a bank back to back, with the pin-face halos
# filling the rest of the macro block's width
lassign $::env(MACRO_BLOCK_X) block_x0 block_x1
lassign $::env(MACRO_PLACE_HALO) face_halo row_halo
set x_lo [expr { $core_x0 + $block_x0 + $face_halo }]
set x_hi [expr { $x_lo + $sram_width }]
set block_east [expr { $x_hi + $sram_width + $face_halo - $core_x0 }]
if { abs($block_east - $block_x1) > 0.01 } {
  utl::error FLW 524 "Macro pair and halos end at x $block_east, the block at $block_x1."
}

# Centre the four bank rows in the core, bank 0 north. Each row starts on
# the M4 track pitch so that the macro pins land on tracks, which moves a
# channel by up to half a track from its nominal height.
set channel $::env(MACRO_CHANNEL)
set bank_pitch [expr { $sram_height + $channel }]
set span [expr { 4 * $sram_height + 3 * $channel }]
if { $span + 2 * $row_halo > $core_height } {
  utl::error FLW 525 "Bank rows need $span um, the core is $core_height um high."
}
set track 0.048
set y_south [expr { $core_y0 + ($core_height - $span) / 2.0 }]
set row_y [dict create]
foreach bank $banks {
  dict set row_y $bank [expr { round(($y_south + (3 - $bank) * $bank_pitch) / $track) * $track }]
}
set halo_dbu [list [expr { round($face_halo * $dbu) }] [expr { round($row_halo * $dbu) }]]

foreach bank $banks {
  set y [dict get $row_y $bank]
  set lo [dict get $srams $bank lo]
  set hi [dict get $srams $bank hi]
  place_macro -macro_name [$lo getName] -location [list $x_lo $y] -orientation R0 -exact
  place_macro -macro_name [$hi getName] -location [list $x_hi $y] -orientation MY -exact
  foreach inst [list $lo $hi] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}$halo_dbu {*}$halo_dbu
  }
  puts [format "macros: bank %d at y %.3f, lo %s R0, hi %s MY" $bank $y [$lo getName] [$hi getName]]
}

# Block the channels between bank rows to cells, which keeps their mouths
# free for the hi write bus that crosses the macro block there. The rows of
# the channels are cut with the taps, and each blockage stops a site pair
# short of the cut, where the end caps of the rows beside it stand.
set site_pair 0.108
for { set bank 0 } { $bank < 3 } { incr bank } {
  set channel_y1 [dict get $row_y $bank]
  set channel_y0 [expr { [dict get $row_y [expr { $bank + 1 }]] + $sram_height }]
  create_blockage -region [list \
    [expr { $core_x0 + $block_x0 + $site_pair }] $channel_y0 \
    [expr { $core_x0 + $block_x1 - $site_pair }] $channel_y1]
  puts [format "macros: channel blockage y %.3f to %.3f" $channel_y0 $channel_y1]
}
