# ============================================================================
# image.tcl : picture of the placed top
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps hide the cells, so only cells, macros, pins, blockages and
# the unit regions are drawn.
set options {
  {Nets/Power false} {Nets/Ground false} {Layers/TopMetal1 false} {Layers/TopMetal2 false}
  {Misc/Regions true} {Misc/Instances/Blockages true} {{Misc/Scale bar} true}
}
set words {}
foreach option $options {
  lappend words -display_option $option
}
foreach {png width} $::env(IMAGE_FILES) {
  save_image -width $width {*}$words $png
}
