# Routed delays as SDF

# One corner a session, as for the timing views, so that the libraries of
# the other corner cannot stand in for a cell
set design yardarm_dsb
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

set corner $::env(SDF_CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library [dict get $corners $corner] {
  read_liberty $platform/lib/$library.lib
}
read_db $build/7_final.odb

# Read the shift constraints for the port drivers and loads. SDF holds
# cell and wire delays only, so the mode's case analysis changes nothing.
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc

# Read the routed parasitics with the corner's capacitance scale
set parasitics $::env(SDF_SPEF)
read_spef $parasitics
puts "sdf: $corner corner, [lindex [exec grep -m1 {^\*C_UNIT} $parasitics] 1] pF a capacitance unit in $parasitics"
report_parasitic_annotation

# Write the delays
set sdf $::env(SDF_FILE)
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/write_sdf.tcl
} else {
  write_sdf -no_timestamp -digits 4 $sdf
}
puts "sdf: wrote $sdf"
