# Clock tree build

# Buffer the nets of ports under case analysis too, so that scan_en gets
# its tree
repair_design -case_ports
detailed_placement

# Bound the skew of each tree, which the builder would otherwise spend on
# timing
clock_tree_synthesis -sink_clustering_size $::tree_leaf_size -max_skew $::tree_max_skew
