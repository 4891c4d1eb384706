# Sign-off of the 140 MHz layout with the kit's extra DRC rules
include = ["signoff/yardarm_dsb_140.limits.toml", "signoff/yardarm_dsb.crossings.toml", "build/flow/power_sources.toml", "signoff/yardarm_dsb.common.toml"]

design = "design_140.json"

# The kit's extra rules take close to two hours on this die (run
# drc_extra18, 6,793 s with -j 4, the longest of the deck's six parts
# 6,415 s). When the sign-off ran them as one flat deck they had not ended
# at its 180-minute time-out (run drc_extra10, 11,111 s), so this
# configuration gives every tool five times its default time-out.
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
