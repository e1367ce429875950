# Layout pictures from a DEF: the placed design, or the routed one with its congestion map

source [file join [file dirname [info script]] common.tcl]

set stage $::env(IMAGE_STAGE)
set width 600

read_physical
if {$stage eq "place"} {
  read_def $build/place.def
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $build/reports/thp_codec_placed.png
} else {
  read_def $build/results/final.def
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/reports/thp_codec_routed.png

  # The congestion map comes from a global route of the routed design's placement, with the
  # adjustments that the flow routed it with.
  set_routing_layers -signal $signal_layers
  routing_adjustments
  global_route -allow_congestion
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build/reports/thp_codec_congestion.png
}
