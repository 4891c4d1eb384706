# Global placement

source flow/setup.tcl
load_stage 3_pdn

# Buffer the ports before placement, so that the placer sees their cells
buffer_ports -buffer_cell sg13g2_buf_4

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Tie the new cells to the supplies
global_connect

save_stage 4_1_place
