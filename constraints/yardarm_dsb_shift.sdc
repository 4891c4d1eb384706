# Yardarm-DSB scan mode

# One 25 MHz tester clock drives clk and ring_clk in phase. They share one
# waveform and are timed together, so the lockup latches between them and
# the capture paths from clk into ring_clk registers are checked.
set core_period 40.0
set ring_period 40.0

source constraints/clock_core.sdc
source constraints/clock_ring.sdc
source constraints/clock_tap.sdc

# The TAP holds the SCAN instruction for the whole test. scan_en stays free
# so that shift and capture paths are both timed.
set_case_analysis 1 [get_pins {u_tap.test_mode_q*/Q}]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

set lane_input_delay [expr {0.4 * $core_period}]
set stream_delay [expr {0.4 * $core_period}]
source constraints/ports_lanes.sdc
source constraints/ports_stream.sdc
source constraints/ports_ring.sdc
source constraints/ports_tap.sdc
source constraints/ports_scan.sdc

source constraints/resets.sdc
source constraints/crossings_tap.sdc
