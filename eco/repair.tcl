# TAP ECO repair

source flow/setup.tcl
source eco/settings.tcl
source eco/common.tcl
load_scenes 5_route
set reports $build/reports
set extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set base [read_base_cells $build/base_cells.txt]

read_spef $build/5_route.spef
report_scenes

# Hold the release's cells as they are, the clk and ring_clk trees among
# them, so that repair adds buffers and sizes only new cells
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [llength $held] cells of the release held"

# Keep each net's pin count, to find the nets that repair changes
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Repair limits, setup and hold in every mode at both corners
global_route -start_incremental
lock_base_cells $base
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the repair's cells. The release's cells are locked from the
# start, because unlocked, the repair's own legalizer moved 88 of them.
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} continue
  set inst
}]
set core [$block getCoreArea]
set removed_fill [clear_fill $new_cells [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  [expr {round($eco_fill_window * [$block getDefUnits])}]]
detailed_placement -max_displacement $eco_max_displacement
unlock_base_cells $base
check_placement -verbose

# Route again the nets whose pins the repair changed
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pins $name] || [dict get $pins $name] != $count} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: repair changed $changed nets and took out $removed_fill fill cells"
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna_repair.rpt]
for {set round 1} {$round <= $eco_antenna_rounds && $antennas > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $reports/eco_repair_drc_$round.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna_repair_$round.rpt]
  puts "eco: $antennas antenna violations after antenna round $round"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# Count what is left on the routed metal
set violations unchecked
set wiring_faults unchecked
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set check_name eco_repair_drc_left
  source $::env(LAYOUT_HOOKS)/routed_checks.tcl
}
puts "eco: $violations routing violations, $wiring_faults wiring faults, $antennas antenna violations"
global_connect

# Every new cell must lie in the TAP's region
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [string match $eco_scope* [$inst getName]]} {
    lappend xs {*}[lmap value [$inst getLocation] {expr {$value}}]
  }
}
set margin [expr {round($eco_region_margin * [$block getDefUnits])}]
set left [expr {[tcl::mathfunc::min {*}[lmap {x y} $xs {set x}]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap {x y} $xs {set x}]] + $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap {x y} $xs {set y}]] - $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap {x y} $xs {set y}]] + $margin}]
set strays 0
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      puts [format "eco: %s at %.1f %.1f um lies outside the TAP's region" [$inst getName] \
        [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
      incr strays
    }
  }
}
if {$strays} {
  error "eco: $strays new cells outside the TAP's region"
}

lassign [compare_base_cells $base] added removed resized moved
puts "eco: against the release $added cells added, $removed removed, $resized resized, $moved moved"
if {$moved || $resized} {
  error "eco: cells of the release moved or changed"
}
save_stage 6_3_eco

# Time every mode at both corners on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_hold_ends.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/eco_limits.txt
