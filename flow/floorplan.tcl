# Floorplan

source flow/setup.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count instances by top-level unit, buffers and ties apart
set units {}
set buffers 0
set ties 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master_name]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $master_name]} {
    incr ties
  } else {
    set unit [lindex [split [$inst getName] ./] 0]
    if {$unit eq [$inst getName]} {
      set unit top
    }
    dict incr units $unit
  }
}
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-14s %9s" unit instances]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-14s %9d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $report [format "%-14s %9d" total $total]
puts $report [format "%-14s %9d" buffers $buffers]
puts $report [format "%-14s %9d" ties $ties]
close $report
puts "floorplan: $total instances, $buffers buffers and $ties ties apart"

# Sum the cell area with every flop at its scan twin's size
set twin_of {}
foreach pair [scan_candidates] {
  lassign $pair inst master
  dict set twin_of [$inst getName] $master
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$inst getName]]} {
    set master [dict get $twin_of [$inst getName]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization and the die at 4:1. Margins are
# whole sites and rows, and the core is (4h + 8my - 2mx) wide for a height
# h, which keeps the die exactly 4:1 once h is an even number of rows.
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set stretch [expr {8.0 * $margin_y - 2.0 * $margin_x}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(-$stretch + sqrt($stretch * $stretch + 16.0 * $core_area)) / 8.0}]
set rows [expr {int(ceil($height / $row_height / 2.0)) * 2}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {4.0 * $core_height + $stretch}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put the signal layers' tracks on the cells' grid, 0.48 um across and
# 0.42 um up, because the platform's tracks on Metal2 and Metal3 miss the
# cell pins and slow the router down
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro banks
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set centre [expr {$core_bottom + $rows / 2 * $row_height}]

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $micron}]
set macro_height [expr {double([$macro getHeight]) / $micron}]

# Keep rows 2 and 3 three rows apart, because the macro's Metal2 reaches to
# 0.025 um of its edge and abutted macros break Metal2 spacing
set row_gap [expr {3 * $row_height}]
set column_gap 10.08

# Lower edge and orientation of each macro row, north to south. Pins lie on
# the lower edge at R0, so rows 1 and 3 face down and rows 2 and 4 face up.
set row_bottom [list \
  [expr {$core_top - $macro_height}] \
  [expr {$centre + 1.5 * $row_height}] \
  [expr {$centre - 1.5 * $row_height - $macro_height}] \
  $core_bottom]
set row_orient {R0 MX R0 MX}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: macro [$inst getName] has no buffer index"
  }
  set half [expr {$index / 8}]
  set row [expr {($index % 8) / 2}]
  set inner [expr {$index % 2}]
  set offset [expr {$inner * ($macro_width + $column_gap)}]
  if {$half == 0} {
    set x [expr {$core_left + $offset}]
  } else {
    set x [expr {$core_right - $macro_width - $offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_bottom $row]] \
    -orientation [lindex $row_orient $row] -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "floorplan: placed $placed macros, expected 16"
}

# Cut rows around the macros, which also clears the gaps between them
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# Pins where release 1.0 placed them, because the chip is routed to them.
# The pin placer gave them their edges and stretches from the floorplan
# (lanes in the north third, stream in the south third, clocks, resets,
# TAP and ring inputs at the west mouth of channel A, scan at that of
# channel B, ring outputs at the east mouth of channel A), but it moves
# pins whenever the netlist changes.
source [file join [file dirname [info script]] pins.tcl]
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: no position for [llength $unplaced] pins: [lrange $unplaced 0 9]"
}

# Scan flops go in before the grid, since the swap fails once it is built
swap_scan_flops

save_stage 2_floorplan
