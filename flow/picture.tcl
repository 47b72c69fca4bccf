# Picture of a layout: LAYOUT names the DEF (placed.def by default), and the PNG takes its name
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_VIEWS)]} {
  read_lef $::env(BLOCK_VIEWS)/harq_slice.lef
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "placed"}]
read_def $layout.def

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $layout.png
