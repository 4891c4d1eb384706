# Output stream

set stream_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser[*] axis_tid[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $stream_delay $stream_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $stream_outputs

set_input_delay {*}[at_mean_arrival clk] -max $stream_delay [get_ports axis_tready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports axis_tready]
