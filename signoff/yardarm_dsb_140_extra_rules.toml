# Sign-off of the 140 MHz layout with the kit's extra DRC rules
include = ["signoff/yardarm_dsb_140.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]

design = "design_140.json"

# The kit's extra rules run as one flat, single-threaded deck. On the
# release layout they had not ended when the sign-off's 180-minute time-out
# ran out (run drc_extra10, 11,111 s), so this configuration gives every
# tool five times its default time-out.
patience = 5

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
