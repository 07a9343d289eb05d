read_db $::env(ACC_IMAGE_ODB)

# cells, macros, the fence and the notch, without the supply mesh; a routed top shows its signal and clock wires
set routed [info exists ::env(ACC_IMAGE_LAYERS)]
set options [list -display_option [list Layers/* false]]
foreach layer [expr {$routed ? $::env(ACC_IMAGE_LAYERS) : "M9"}] {
  lappend options -display_option [list Layers/$layer true]
}
foreach {control visible} [list \
  Nets/* false \
  Nets/Signal $routed \
  Nets/Clock $routed \
  Instances/* true \
  Instances/StdCells/* true \
  Instances/Physical/* true \
  Misc/Instances/Names true \
  Misc/Instances/Blockages true \
  Misc/Regions true \
  {Misc/Scale bar} true] {
  lappend options -display_option [list $control $visible]
}
set width [expr {[info exists ::env(ACC_IMAGE_WIDTH)] ? $::env(ACC_IMAGE_WIDTH) : 5000}]
save_image -width $width {*}$options $::env(ACC_IMAGE)
