# TAP ports

# Sample tms and tdi on the rising edge of tck
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}[at_mean_arrival tck] -max 25.0 $tap_inputs
set_input_delay {*}[at_mean_arrival tck] -min 0.0 $tap_inputs

# Time tdo and tdo_en from the rising edge that launches them to the next
# one. The chip retimes them on the falling edge, which leaves the outside
# half of the period.
set tap_outputs [get_ports {tdo tdo_en}]
set_output_delay {*}[at_mean_arrival tck] -max 25.0 $tap_outputs
set_output_delay {*}[at_mean_arrival tck] -min 0.0 $tap_outputs
