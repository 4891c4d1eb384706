# Power grid

source flow/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Supplies of the cells and of the macros' periphery and array
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 pairs repeat every 116 um, VSS below VDD with 5 um between.
# The offset, which counts to a strap's middle, puts one pair astride the
# core's centre line, so that the chip's VDD taps land just north of it and
# its VSS taps just south.
set top_width 6.0
set top_space 5.0
set top_pitch 116.0
set centre [expr {($core_bottom + $core_top) / 2.0}]
set first [expr {$centre - $top_space / 2.0 - $top_width / 2.0 - $core_bottom}]
set top_offset [expr {$first - floor($first / $top_pitch) * $top_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -spacing $top_space \
  -pitch $top_pitch -offset $top_offset -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the macros' upright Metal4 supply pins with Metal5 straps, which
# leaves most Metal5 tracks over the banks to the signals
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE
add_pdn_stripe -grid macro -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# Write the chip's tap points for sign-off, each in the middle of its
# rail's strap beside the centre line. They follow the outline until it is
# frozen.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set vss_y [expr {$centre - $top_space / 2.0 - $top_width / 2.0}]
set vdd_y [expr {$centre + $top_space / 2.0 + $top_width / 2.0}]
set taps [open $build/power_sources.toml w]
puts $taps "# Chip taps for this outline, written by the power grid step"
puts $taps "\[power\]"
foreach {rail y} [list VDD $vdd_y VSS $vss_y] {
  set points {}
  foreach share {0.1 0.3 0.5 0.7 0.9} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$share * $die_width}] $y]
  }
  puts $taps "sources.$rail = \[[join $points {, }]\]"
}
close $taps
puts "flow: tap points in $build/power_sources.toml"

save_stage 3_pdn
