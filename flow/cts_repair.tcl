# Timing repair behind the clock trees

source flow/setup.tcl
load_scenes 5_1_cts
set reports $build/reports

estimate_parasitics -placement
report_scenes

# Repair the limits, then setup with room for the routes to come. The
# margins cover sign-off's extraction at maximum RC, which reads about
# 12% more capacitance than the flow's nominal rules.
set slew_margin 20
set cap_margin 15
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.2
report_scenes

# Repair hold in every mode at both corners. The SRAM inputs need a
# margin of 0.1 ns, which sign-off's extraction takes up.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

save_stage 5_2_cts

# Time every mode at both corners
estimate_parasitics -placement
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/cts_hold_ends.txt
