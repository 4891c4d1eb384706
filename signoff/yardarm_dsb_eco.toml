# Sign-off of release 1.2, the TAP ECO on release 1.1's routed database
# The power grid is release 1.1's, so the chip's supply taps are too
include = ["signoff/yardarm_dsb.limits.toml", "signoff/yardarm_dsb_eco.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb_eco.faults.toml"]

# The patched copy of the RTL and testbench
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/synth/yardarm_dsb.v"
def = "build/eco/flow/7_final.def"
gds = "build/eco/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yardarm_dsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yardarm_dsb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/yardarm_dsb_bist.sdc"]

# The testbench's model of the macro, as in release 1.1
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/src/tb/dsb_sram_model.sv"]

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

# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Peak power window as in release 1.1
[power]
workload = "test=workload"
from_ns = "c2_window_start_ns"
to_ns = "c2_window_end_ns"

# Release 1.1's routed layout. Only the TAP's cells may change, so pins,
# outline and every other cell's place stay, and the power grid's own
# layers carry no signal and must not change at all.
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
# The patch removes the cones of the TAP's changed registers, with the
# repair buffers on their paths (rebuffer*, fanout25340), four gates of
# tdo's cone that synthesis left at the top level, and four tck leaf
# buffers whose
# registers moved to the falling-edge tree. Removed cells are listed so;
# no start cell may move.
except = ["u_tap.*", "_3865_", "_3866_", "_3867_", "_3928_", "clkbuf_leaf_6_tck", "clkbuf_leaf_12_tck", "clkbuf_leaf_15_tck", "clkbuf_leaf_16_tck", "fanout25340", "rebuffer10356", "rebuffer10357", "rebuffer10358", "rebuffer10616", "rebuffer10617", "rebuffer10618", "rebuffer10619", "rebuffer10620", "rebuffer10867", "rebuffer10868", "rebuffer11484", "rebuffer11485", "rebuffer11486", "rebuffer11487", "rebuffer11490", "rebuffer11491", "rebuffer18459", "rebuffer20432"]
reason = "release 1.2 is a functional ECO of the TAP on release 1.1's routed database; the cells listed under except are the ones that the patch removes"

# Size of the ECO. The resynthesized TAP has 468 cells against release
# 1.1's 523, 18 registers fewer and one more, so at most the whole TAP is
# replaced. The bounds allow the TAP's cells plus a falling-edge tck tree
# and the repair buffers of its new nets, and no more.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 600

# Resizes come from timing repair of the new nets' drivers and loads
[[goal]]
figure = "cells_resized"
max = 100

# The TAP's nets and the nets at its boundary
[[goal]]
figure = "nets_rerouted"
max = 1000
