# TAP crossings

# tck is asynchronous to clk, so bound the crossing to one core period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# tck is asynchronous to clk, so bound the crossing to one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# tck is asynchronous to ring_clk, so bound the crossing to one ring period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk] $ring_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]

# tck is asynchronous to ring_clk, so bound the crossing to one ring period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tck] $ring_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tck]
