# Layout picture

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Hide the top supply layers, which would cover the cells
set size {-resolution 2}
if {[info exists ::env(PICTURE_WIDTH)]} {
  set size [list -width $::env(PICTURE_WIDTH)]
}
save_image {*}$size \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  $::env(PICTURE_FILE)
