# Scan ports

set scan_delay [expr {0.4 * $core_period}]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $scan_inputs

set_output_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]
