# Fill and final views

source flow/setup.tcl
load_scenes 6_3_eco
set reports $build/reports
set extraction_rules $platform/rcx_patterns.rules

# Fill the rows with plain fill cells. Decap cells break the kit's Metal1
# spacing rule, so they stay out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count what is left on the routed metal
set violations unchecked
set wiring_faults unchecked
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set check_name final_drc
  source $::env(LAYOUT_HOOKS)/routed_checks.tcl
}
puts "final: $violations routing violations, $wiring_faults wiring faults"
puts "final: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"

# Write the database, the DEF for sign-off, the netlist without fill and
# the constraints of each mode
save_stage 7_final
write_verilog -remove_cells {sg13g2_fill_*} $build/7_final.v
foreach mode $modes {
  write_sdc -mode $mode $build/7_final_$mode.sdc
}

# Extract, keep the parasitics and time every mode at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold_ends.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_limits.txt
