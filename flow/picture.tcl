set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and signal wires, without the supply straps that would hide them.
set width 1300
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
