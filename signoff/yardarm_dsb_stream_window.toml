# Power and IR drop of the block over the stream window
# The main configuration takes the C2 window, the higher of the two. This
# one measures the other window on the same layout, with --only power,ir.
include = ["signoff/yardarm_dsb.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]

[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "stream_window_start_ns"
to_ns = "stream_window_end_ns"
