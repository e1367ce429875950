# Layout picture of the placed design, from its DEF

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $build/place.def

save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $build/reports/thp_codec_placed.png
