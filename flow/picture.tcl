# Picture of the placed design
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_VIEWS)]} {
  read_lef $::env(BLOCK_VIEWS)/harq_slice.lef
}
read_def placed.def

save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} placed.png
