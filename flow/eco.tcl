# Routed design ECO

source flow/setup.tcl
load_scenes 6_2_route
set reports $build/reports
set extraction_rules $platform/rcx_patterns.rules

# Time the routed wires as extracted
read_spef $build/6_2_route.spef
report_scenes

# Size the capture clock chains again on the routed tree. Only the new
# chain cells may move while they are legalized, and the nets that the
# chains changed are routed again. The second pass sizes the chains on
# the wires of the first.
foreach pass {1 2} {
  global_route -start_incremental
  source flow/capture_retune.tcl
  set new_cells [lmap cell $offset_cells {get_full_name $cell}]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $retuned_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_retune${pass}_drc.rpt
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/6_3_retune.spef
  read_spef $build/6_3_retune.spef
  report_scenes
}

# Take out series rebuffer chains on the reset release paths. Repair
# behind the tree can string single-load buffers one after another on the
# core reset's long route, ten in a row at 0.1 ns each, and the routed
# repair does not take them out again, so the recovery checks were left
# with too little margin for sign-off's extraction. A rebuffer on a
# recovery path with less than 0.3 ns of slack that drives one buffer
# within 30 um adds delay and drives no wire, so it is removed and its
# nets are routed again.
set chain_reach 30.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_cells {}
foreach mode $modes {
  set_mode $mode
  foreach path [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 400 \
                  -endpoint_path_count 1 -slack_max 0.3] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {![string match rebuffer* $name]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set load [$block findInst [get_full_name [get_property [lindex $loads 0] instance]]]
      if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      lassign [$load getLocation] load_x load_y
      if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) <= $chain_reach} {
        dict set chain_cells $name 1
      }
    }
  }
}
set_mode [lindex $modes 0]
set chain_cells [dict keys $chain_cells]
puts "eco: [llength $chain_cells] rebuffer chain cells on reset release paths"
if {[llength $chain_cells] > 0} {
  set chain_nets {}
  foreach name $chain_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend chain_nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$chain_cells
  foreach name [lsort -unique $chain_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_chains_drc.rpt
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/6_3_retune.spef
  read_spef $build/6_3_retune.spef
  report_scenes
}

# Mend what is left in every mode at both corners: limits, setup and
# hold. Hold keeps a margin for sign-off's own extraction.
set eco_rounds 3
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 15
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/eco_repair.tcl
} else {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt
}

# Buffer the nets that lie within the margins of their slew and load
# limits. Sign-off reads the slow corner at maximum RC, which would put
# them over, and the routed repair only acts on limits that are broken.
# Sign-off's maximum RC is 1.12 times the nominal extraction, and a flop
# output that this step read under 255 fF at 15% came to 302.6 fF there
# against 300, so loads get a margin of 25%.
set eco_final_cap_margin 25
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_final_cap_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_limits_drc.rpt

# Size up weak buffers and inverters that drive long routed nets. Sign-off
# reads a slew on some nets that the repairs above do not time: an inverter of size 1 drove 3,072 um of scan enable
# to four SRAM capture gates at 2.62 ns against the 2.51 ns limit. Slew at
# the slow corner is about 0.8 ns for every 1,000 um on a size 1 driver.
set eco_length_per_size 1500.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set weak {}
foreach inst [$block getInsts] {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
    continue
  }
  if {$size > 2} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length > $eco_length_per_size * $size} {
      lappend weak [list $inst ${family}_4 $length]
    }
  }
}
global_route -start_incremental
foreach entry $weak {
  lassign $entry inst stronger length
  puts [format "eco: %s (%s) drives %.0f um, now %s" [$inst getName] [[$inst getMaster] getName] $length $stronger]
  $inst swapMaster [[ord::get_db] findMaster $stronger]
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drivers_drc.rpt
puts "eco: [llength $weak] drivers sized up for long nets"

# Count what the repair left on the metal
set violations unchecked
set wiring_faults unchecked
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set check_name eco_drc
  source $::env(LAYOUT_HOOKS)/routed_checks.tcl
}
puts "eco: $violations routing violations, $wiring_faults wiring faults"
puts "eco: [check_antennas -report_file $reports/antenna_eco.rpt] antenna violations"
global_connect

save_stage 6_3_eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef
report_scenes
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_hold_ends.txt
