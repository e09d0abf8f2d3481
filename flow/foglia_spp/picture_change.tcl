# Picture of the spine around a metal-only change, its new nets highlighted

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(SLICE_ABSTRACT_DIR)/spp_slice.lef
read_def $::env(PICTURE_DEF)

# Only the changed nets' wiring is drawn, over the cells' outlines
set block [ord::get_db_block]
set changed [split [string trim $::env(PICTURE_NETS)]]
foreach net [$block getNets] {
  if { [lsearch -exact $changed [$net getName]] < 0 } {
    continue
  }
  select -type Net -name [$net getName] -highlight 0
}
save_image -area $::env(PICTURE_AREA) -resolution 0.01 \
  -display_option {Layers/M1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
exit
