# Slice layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(SLICE_DEF)

# draw cells, macros and pins, with signal wires only when asked
set wires $::env(SLICE_WIRES)
save_image -resolution 0.08 \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(SLICE_IMAGE)
