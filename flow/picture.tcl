set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
set design_input $::env(FLOW_BUILD)/$stage.def
source [file dirname [info script]]/common.tcl

# Cells narrower than a pixel are not drawn, so the layout is drawn at three
# times the size and scaled down, which leaves them as grey texture.
# signal wires only where asked, for a routed stage
set signal_wires [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : "false"}]
set full_size $build/${stage}_full.png
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_wires] \
  $full_size
exec convert $full_size -resize 800x $build/$stage.png
file delete $full_size
