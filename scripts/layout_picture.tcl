# Layout picture

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set image [file normalize $::env(PICTURE_OUT)]
set height_px [expr {[info exists ::env(PICTURE_HEIGHT)] ? $::env(PICTURE_HEIGHT) : 1400}]
file delete -force $image

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply straps out of the picture
# A session without a window has no display controls, and the straps would
# hide the cells, so they are deleted from this copy of the layout.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Scale the die to the picture height
# save_image is given a resolution, because its width option writes nothing
# in a session without a window.
set die [$block getDieArea]
set microns [expr {([$die yMax] - [$die yMin]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $height_px}] $image
if {![file exists $image]} {
  error "picture: $image was not written"
}
puts "picture: wrote $image"
