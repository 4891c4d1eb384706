# Global route

source flow/setup.tcl
load_scenes 5_2_cts
set reports $build/reports

# Keep room on Metal2 and Metal3 for the cell pins and their vias. Larger
# reserves overflow at the mouths of the macro channels, and the router
# still finishes in a few minutes with these.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Cure antennas on the global routes with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports/antenna_global.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/grt_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/grt_hold_ends.txt

save_stage 6_1_grt
