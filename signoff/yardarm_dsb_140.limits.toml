# Yardarm-DSB sign-off limits of the 140 MHz speed grade, from the
# specification: the block's limits with the core clock at 140 MHz

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 instances; this is twice that as a ceiling
cells = 62000

[limits]
# 2% static drop at 1.25 times peak power equals 1.6% at peak power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock at speed in functional and BIST modes: 140 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.26]

# Core clock as the scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Register ring, 25 MHz in every mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# TAP clock, 20 MHz in every mode
[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Track lanes from the read channel
[[timing.port]]
name = ["lane_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

# Output stream to the host buffer manager
[[timing.port]]
name = ["axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Register ring data
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# TAP pins, half a TCK period outside the block
[[timing.port]]
name = ["tms", "tdi", "trst_n", "tdo", "tdo_en"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan pins, 40% of the period of the clock they are timed against
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports while shifting, 40% of the shift period
[[timing.port]]
name = ["lane_*", "axis_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drain of a half within the next fill, from the workload run
[[goal]]
figure = "bench_drain_cycles"
max = 15360

# March C- on all sixteen macros in under 8,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max = 7999

# Outline fixed at RTL freeze: 52% starting utilization at 4:1 gives a
# core of 5,664.96 x 1,398.60 um and a die of 5,685.12 x 1,421.28 um
[[goal]]
figure = "die_width_um"
min = 5685.11
max = 5685.13

[[goal]]
figure = "die_height_um"
min = 1421.27
max = 1421.29

[[goal]]
figure = "die_area_um2"
min = 8080100
max = 8080200
