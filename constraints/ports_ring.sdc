# Register ring ports

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 20.0 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 20.0 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_outputs
