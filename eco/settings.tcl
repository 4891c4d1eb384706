# TAP ECO settings

set eco_threads 8
set_thread_count $eco_threads

# Patch
set eco_scope u_tap.
# A leaf net takes a new load only while it has fewer loads than the
# cells' fanout limit of 8
set eco_leaf_fanout 7

# Placement. New cells stay in the box of the TAP's own cells, widened by
# the margin, and the fill under each one's seed is taken out. Without
# that, freed sites alone left 31 cells up to 143 um from their seeds.
set eco_region_margin 10.0
set eco_fill_window 0.0
set eco_max_displacement 60

# Clock tree of the falling-edge registers
set eco_tree_leaf_size 8
set eco_tree_max_skew 0.1

# Routing
set eco_antenna_rounds 3
set eco_antenna_margin 10

# Repair, with the base flow's setup, slew and load margins. Hold is repaired
# only where it fails. With a margin the repair also padded ends of the
# release that meet hold narrowly, and the only free sites for those
# buffers lay in the TAP's region: one came 2.4 mm from its net, whose
# flop then drove 385 fF against 300.
set eco_setup_margin 0.05
set eco_hold_margin -0.001
set eco_slew_margin 20
set eco_cap_margin 25
