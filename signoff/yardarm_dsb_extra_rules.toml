# Sign-off of the block with the kit's extra DRC rules
include = ["signoff/yardarm_dsb.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]
