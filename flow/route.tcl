# Detailed route

source flow/setup.tcl
load_scenes 6_1_grt
set reports $build/reports
set extraction_rules $platform/rcx_patterns.rules

# Route on the global guides, with the violations left in the report
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
set wiring_faults unchecked
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set check_name route_drc_left
  source $::env(LAYOUT_HOOKS)/routed_checks.tcl
}
puts "route: $violations violations, $wiring_faults wiring faults"
puts "route: [check_antennas -report_file $reports/antenna_route.rpt] antenna violations"
global_connect

save_stage 6_2_route

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_2_route.spef
read_spef $build/6_2_route.spef
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/route_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/route_hold_ends.txt
