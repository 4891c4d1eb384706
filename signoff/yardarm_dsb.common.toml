# Files and scan of the block, shared by its sign-off configurations

[files]
synth = "build/flow/synth/yardarm_dsb.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

# The testbench's model of the macro behaves as the kit's and can plant
# faults, so that a bench run sees memory BIST fail a macro
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dsb_sram_model.sv"]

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
