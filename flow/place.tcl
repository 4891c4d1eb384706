# Global placement

source flow/setup.tcl
load_stage 3_pdn

# Buffer the ports before placement, so that the placer sees their cells
buffer_ports -buffer_cell sg13g2_buf_4

# Keep repair off the macros' read bits. The slow view gives A_DOUT a
# limit of 6.4e-14 pF, a unit slip for 64 fF, and a buffer on each bit
# for it costs 0.12 ns of the 140 MHz read path.
set read_nets {}
foreach pin [get_pins -hierarchical */A_DOUT*] {
  lappend read_nets [get_net -of_objects $pin]
}
set_dont_touch $read_nets
puts "flow: [llength $read_nets] macro read nets kept from repair"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Tie the new cells to the supplies
global_connect

save_stage 4_1_place
