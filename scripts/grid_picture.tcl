set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# supply shapes on M4 to M7 and their vias only
set hidden {}
foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -width 900 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  {*}$hidden \
  $::env(PICTURE_OUT)
