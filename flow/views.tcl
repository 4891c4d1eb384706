# Timing views

# One mode at one corner a session, because with several corners loaded
# the fast view takes the slow corner's clock-to-output. The flow setup
# reads the slow corner, so this script does without it.
set design yardarm_dsb
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

lassign [split $::env(VIEW) _] mode corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $corners $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $build/7_final.odb

# Read the mode without port drivers. OpenROAD's model writer counts the
# clock port's driving cell into every arc, and the chip brings its own
# drivers anyway.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
read_spef $build/7_final.spef

# Write the timing model
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
puts "view: $views/${design}_${mode}_$corner.lib"
