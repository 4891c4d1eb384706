# Clock tree of the ECO's new clock nets

# Bound the new tree's own skew. Build it without timing, because the
# trial repair that timing brings took the detailed wires off 12,551 nets
# of the routed release, and with no routing rule, so that its nets route
# on the tracks that are left.
clock_tree_synthesis -clk_nets $::tree_nets -sink_clustering_size $::tree_leaf_size -max_skew $::tree_max_skew \
  -no_timing -apply_ndr none
