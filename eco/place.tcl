# TAP ECO placement

source flow/setup.tcl
source eco/settings.tcl
source eco/common.tcl
set reports $build/reports

read_db $build/2_patch.odb
set block [ord::get_db_block]
set micron [$block getDefUnits]
set base [read_base_cells $build/base_cells.txt]

# Bound the TAP's region by its own placed cells
set xs {}
set ys {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[string match $eco_scope* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {round($eco_region_margin * $micron)}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts [format "eco: %d new cells, TAP region %.1f %.1f %.1f %.1f um" [llength $new_cells] \
  {*}[lmap value $region {expr {double($value) / $micron}}]]

# Seed each new cell at the mean of its placed neighbours, a few rounds so
# that cells wired only to new cells follow them, and clamp it into the
# region
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        } elseif {[$neighbour isPlaced]} {
          lappend points [$neighbour getLocation]
        }
      }
    }
    if {[llength $points]} {
      lassign [centre $points] x y
      lassign $region left bottom right top
      dict set places $inst [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

# Take the fill out from under the new cells
set removed_fill [clear_fill $new_cells $region [expr {round($eco_fill_window * $micron)}]]
puts "eco: $removed_fill fill cells taken out around the new cells"

# Legalize with the release's cells locked
set locked [lock_base_cells $base]
puts "eco: $locked cells locked"
detailed_placement -max_displacement $eco_max_displacement
unlock_base_cells $base
check_placement -verbose
global_connect

# Only new cells may have moved
lassign [compare_base_cells $base] added removed resized moved
set fill_removed 0
dict for {name cell} $base {
  if {[$block findInst $name] eq "NULL" && [regexp {^sg13g2_fill} [lindex $cell 0]]} {
    incr fill_removed
  }
}
puts "eco: against the release $added cells added, $removed removed ($fill_removed of them fill), $resized resized, $moved moved"
if {$moved || $resized} {
  error "eco: cells of the release moved or changed"
}

set distance 0.0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {max($distance, (abs($placed_x - $x) + abs($placed_y - $y)) / double($micron))}]
}
puts [format "eco: largest move from a seed %.1f um" $distance]

write_db $build/3_place.odb
puts "eco: wrote $build/3_place.odb"
