# Asynchronous resets

# rst_n asserts at any time and is released through its synchronizer, so
# bound it to one core period without a clock
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n has no clock to hold against
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts at any time and is released through its synchronizer,
# so bound it to one core period without a clock
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# ring_rst_n has no clock to hold against
set_false_path -hold -from [get_ports ring_rst_n]
