# Routed design checks

# Count the markers and wiring faults left on the routed metal
detailed_route -check_only -output_drc $::reports/$::check_name.rpt
set ::violations [regexp -all -line {^violation type} [read [open $::reports/$::check_name.rpt]]]
set ::wiring_faults [check_wiring]
