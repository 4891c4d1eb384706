# Flow setup

set design yardarm_dsb
set build $::env(FLOW_BUILD)

# The kit's views as the open flow's platform holds them, which sign-off
# reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(THREADS)

# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry supplies
set min_routing_layer Metal2
set max_routing_layer Metal5

# Time every placement step at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Keep scan cells, lockup latches and clock gates out of repair
set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Pick up the design, or the previous stage's database
proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use
}

# Save a stage for the router and for open viewers
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "flow: wrote $build/$stage.odb"
}
