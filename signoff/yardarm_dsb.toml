# The chip's supply taps follow the outline, so the power grid step writes
# them until the outline is frozen
include = ["signoff/yardarm_dsb.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/yardarm_dsb.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/yardarm_dsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yardarm_dsb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/yardarm_dsb_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops, chains and their port buffers are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains, whose ports stand tied off in the RTL"

# Lockup latches where a chain passes between clk and ring_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a shifted bit for half a period where a chain crosses from one clock to the other"
