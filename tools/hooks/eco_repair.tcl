# Routed repair

# The routed clk tree is left as it stands: its capture registers are
# clocked after their macros on purpose, which evening out would undo

# Repair limits, setup and hold on extracted wires, route and extract each
# round again, and keep a round only if it gains
repair_routed_timing -rounds $::eco_rounds -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -hold_args [list -hold_margin $::eco_hold_margin] \
  -design_args [list -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin]
