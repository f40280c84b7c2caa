# Picture of a stage from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach view [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : ""}] {
  read_lef $view.lef
}
read_def $::env(FLOW_DEF)

# Cells and macros without the supply grid, which covers them at this scale.
# Cells smaller than a few pixels are not drawn, so the scale stays at 0.1 um
# a pixel at every level, and the top comes out about 4,200 pixels wide.
set resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
