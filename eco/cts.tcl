# TAP ECO clock tree

source flow/setup.tcl
source eco/settings.tcl
source eco/common.tcl
set reports $build/reports

load_scenes 3_place
set_mode func
set block [ord::get_db_block]
set micron [$block getDefUnits]
set base [read_base_cells $build/base_cells.txt]

# Find the new clock nets: outputs of new cells that reach register clocks
set tree_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sinks [llength [lmap load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "CLK" || ![is_register [$load getInst]]} continue
      set load
    }]]
    if {$sinks} {
      lappend tree_nets [$net getName]
      puts "eco: clock net [$net getName] from [$inst getName] ([[$inst getMaster] getName]) with $sinks sinks"
    }
  }
}
if {![llength $tree_nets]} {
  error "eco: no new clock net"
}

# Build the trees on those nets alone, with the release's cells locked.
# Leaves take 8 sinks at most, the cells' fanout limit. The clk and
# ring_clk trees are not named, so they stay as they are. Unlocked, the
# builder moved 14 of the release's cells to make room for its own.
set tree_leaf_size $eco_tree_leaf_size
set tree_max_skew $eco_tree_max_skew
estimate_parasitics -placement
lock_base_cells $base
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/eco_clock_tree.tcl
} else {
  clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $tree_leaf_size -balance_levels
}

# Legalize the tree's cells with the release's cells locked
set tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![string match $eco_scope* [$inst getName]]} {
    lappend tree_cells $inst
  }
}
set core [$block getCoreArea]
set removed_fill [clear_fill $tree_cells [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  [expr {round($eco_fill_window * $micron)}]]
detailed_placement -max_displacement $eco_max_displacement
unlock_base_cells $base
check_placement -verbose
global_connect
puts "eco: [llength $tree_cells] clock tree cells, $removed_fill fill cells taken out under them"
foreach inst $tree_cells {
  puts [format "eco: tree cell %s %s at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {double($value) / $micron}}]]
}

# No cell of the release, and so none of the clk and ring_clk trees, may
# have moved or changed
lassign [compare_base_cells $base] added removed resized moved
puts "eco: against the release $added cells added, $removed removed, $resized resized, $moved moved"
if {$moved || $resized} {
  error "eco: cells of the release moved or changed"
}

# Report the tck latency at every register, both edges
estimate_parasitics -placement
report_clock_latency -clock tck -digits 3 > $reports/eco_cts_latency.txt
report_scenes
write_db $build/4_cts.odb
puts "eco: wrote $build/4_cts.odb"
