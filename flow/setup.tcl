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

# Libraries by corner. The SRAM has no fast view at -40 C, so its -55 C
# view stands in at the fast corner.
set libraries(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set libraries(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set modes {func shift bist}

# Time every placement step at the slow corner
foreach library $libraries(slow) {
  read_liberty $library
}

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

# Pick up a stage timed in every mode at both corners. Behind the clock
# tree the port budgets count from the tree's mean arrival.
proc load_scenes {stage {tree_built 1}} {
  global build libraries modes
  foreach library $libraries(fast) {
    read_liberty $library
  }
  read_db $build/$stage.odb
  set ::clock_tree_built $tree_built
  foreach mode $modes {
    read_sdc -mode $mode constraints/${::design}_$mode.sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use
}

# Print the worst setup and hold slack of every scene
proc report_scenes {} {
  foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "timing: %-11s setup %7.3f  hold %7.3f" [$scene name] $setup $hold]
  }
}

# Save a stage for the router and for open viewers
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "flow: wrote $build/$stage.odb"
}
