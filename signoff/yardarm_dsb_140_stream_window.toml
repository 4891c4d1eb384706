# Power and IR drop of the block at 140 MHz over the stream window
# The main configuration takes the C2 window, the higher of the two. This
# one measures the other window on the same layout, with --only power,ir.
include = ["signoff/yardarm_dsb_140.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]

design = "design_140.json"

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

[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "stream_window_start_ns"
to_ns = "stream_window_end_ns"
