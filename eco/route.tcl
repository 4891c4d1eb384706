# TAP ECO route

source flow/setup.tcl
source eco/settings.tcl
source eco/common.tcl
load_scenes 4_cts
set reports $build/reports
set extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# The earlier stages took the wires off every net whose pins changed, so
# the nets to route are the signal nets without wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets $net
  }
}
puts "eco: [llength $open_nets] nets to route"

# Keep the length of every routed net, to count what the router moves
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
}

# Route the open nets globally with the base flow's layer adjustments
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental
global_route -end_incremental

# Route in detail, then cure antennas and route again where the cure
# changed wires
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna_route.rpt]
puts "eco: $antennas antenna violations after the route"
for {set round 1} {$round <= $eco_antenna_rounds && $antennas > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna_route_$round.rpt]
  puts "eco: $antennas antenna violations after antenna round $round"
}

# Count what is left on the routed metal
set violations unchecked
set wiring_faults unchecked
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set check_name eco_route_drc_left
  source $::env(LAYOUT_HOOKS)/routed_checks.tcl
}
puts "eco: $violations routing violations, $wiring_faults wiring faults, $antennas antenna violations"
global_connect

# Count the nets that the route changed beside the open ones
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $lengths $name] && ([$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $lengths $name])} {
    incr rerouted
  }
}
puts "eco: [llength $open_nets] open nets routed, $rerouted routed nets changed by the router"

lassign [compare_base_cells [read_base_cells $build/base_cells.txt]] added removed resized moved
puts "eco: against the release $added cells added, $removed removed, $resized resized, $moved moved"

write_db $build/5_route.odb
puts "eco: wrote $build/5_route.odb"

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_scenes
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_route_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_route_hold_ends.txt
