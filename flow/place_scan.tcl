# Placement with the scan chains

source flow/setup.tcl
load_stage 4_2_scan

# Settle the port buffers and lockup latches among the placed cells, then
# put every cell on a legal site
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
check_placement -verbose

# Tie the new cells to the supplies
global_connect

save_stage 4_3_place
write_verilog $build/4_3_place.v

# Time the placement at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $reports/place_worst_slack.txt
report_wns -digits 3 > $reports/place_wns.txt
report_tns -digits 3 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.txt
