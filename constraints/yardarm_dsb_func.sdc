# Yardarm-DSB functional mode

source constraints/core_period.sdc
set ring_period 40.0

source constraints/clock_core.sdc
source constraints/clock_ring.sdc
source constraints/clock_tap.sdc

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The TAP holds no SCAN instruction in functional mode
set_case_analysis 0 [get_pins {u_tap.test_mode_q*/Q}]
# No BIST run is active in functional mode
set_case_analysis 0 [get_pins {u_mbist.bist_active_q*/Q}]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

set lane_input_delay 3.5
set stream_delay 3.9
source constraints/ports_lanes.sdc
source constraints/ports_stream.sdc
source constraints/ports_ring.sdc
source constraints/ports_tap.sdc
source constraints/ports_scan.sdc

source constraints/resets.sdc
source constraints/crossings_ring.sdc
source constraints/crossings_tap.sdc
