# Clock trees

source flow/setup.tcl
load_scenes 4_3_place 0
set_mode func

# Put a buffer on every input that still reaches logic directly. The
# chains are stitched after the port buffers go in, so some scan inputs
# lead straight to their first flop.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "clock: buffered input [$bterm getName]"
  }
}

# Buffer scan_en and the nets over their limits, then build the trees of
# clk, ring_clk and tck. Leaves take 8 sinks at most, because the cells'
# fanout limit of 8 holds on clocks too. The skew bound leaves room for
# the routes under the 0.6 ns that every domain is allowed.
set tree_leaf_size 8
set tree_max_skew 0.2
estimate_parasitics -placement
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/clock_tree.tcl
} else {
  repair_design
  detailed_placement
  clock_tree_synthesis -sink_clustering_size $tree_leaf_size -balance_levels
}
detailed_placement

# Clock the capture registers after their macros
estimate_parasitics -placement
source flow/capture_offsets.tcl
global_connect

# Report the trees before any repair
estimate_parasitics -placement
report_clock_latency -digits 3
report_scenes

save_stage 5_1_cts
