# ============================================================================
# image.tcl : picture of a placed engine
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and cell names hide the placement, so only cells, macros,
# pins, blockages and the channel fences are drawn.
set options {
  {Nets/Power false} {Nets/Ground false} {Layers/TopMetal1 false}
  {Misc/Regions true} {Misc/Instances/Blockages true} {{Misc/Scale bar} true}
  {Misc/Instances/Names false} {Misc/Instances/Pins false}
}
foreach {png width} $::env(IMAGE_FILES) {
  set words {}
  foreach option $options {
    lappend words -display_option $option
  }
  save_image -width $width {*}$words $png
}
