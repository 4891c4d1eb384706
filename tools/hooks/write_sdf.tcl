# SDF with every arc

# Fill in the arcs that timing leaves out, mainly reset to output, because
# without this option laypnr writes them with no delay
write_sdf -no_timestamp -digits 4 -compute_unused_arcs $::sdf
