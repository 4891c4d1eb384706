# Sign-off of the block at 140 MHz
# The chip's supply taps follow the outline, so the power grid step writes
# them
include = ["signoff/yardarm_dsb_140.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml", "signoff/yardarm_dsb.faults.toml", "signoff/yardarm_dsb.reset_faults.toml"]

# The testbench runs at 7.142 ns, so that the workload's power windows
# hold 140 MHz activity
design = "design_140.json"

# Modes at the 140 MHz grade, the period that the layout is built for
[[mode]]
name = "func"
sdc = ["constraints/yardarm_dsb_func.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/yardarm_dsb_shift.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "bist"
sdc = ["constraints/yardarm_dsb_bist.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Peak power window, the higher of the two that the workload marks: the C2
# sweep of one half under full-rate ingest gave 121.8 mW and the stream of
# a half 67.4 mW on the frozen layout (runs/power_windows.rst)
[power]
workload = "test=workload"
from_ns = "c2_window_start_ns"
to_ns = "c2_window_end_ns"
