# Routed repair

# Even out the routed trees within the skew bound, rerouting and
# extracting each round
repair_clock_tree -max_skew $::eco_tree_max_skew -rounds 2 \
  -extract_args [list -ext_model_file $::extraction_rules]

# Repair limits, setup and hold on extracted wires, route and extract each
# round again, and keep a round only if it gains
repair_routed_timing -rounds $::eco_rounds -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -hold_args [list -hold_margin $::eco_hold_margin] \
  -design_args [list -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin]
