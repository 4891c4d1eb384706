# Track lane inputs

set lane_inputs [get_ports {lane_data[*] lane_valid[*] lane_start[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $lane_input_delay $lane_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $lane_inputs
