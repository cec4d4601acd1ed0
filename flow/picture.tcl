# Placed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)

# Show cells, macros, pins and blockages, without the supply mesh that would
# cover the whole core. Display controls exist only inside the GUI, so this
# part runs there.
proc save_layout_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Keep a cell row at least one pixel high, or the GUI leaves the cells out
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr { min($width / $::env(IMAGE_WIDTH), 0.2) }]
  save_image -resolution $resolution $::env(IMAGE_FILE)
}

gui::show save_layout_picture false
puts "picture: wrote $::env(IMAGE_FILE)"
