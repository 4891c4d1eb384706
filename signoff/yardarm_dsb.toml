# Sign-off of the block
# The chip's supply taps follow the outline, so the power grid step writes
# them
include = ["signoff/yardarm_dsb.limits.toml", "signoff/yardarm_dsb.crossings.toml", "signoff/yardarm_dsb.reset_faults.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]

# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
