# Core clock period of the speed grade

# The layout is built for 140 MHz. A sign-off at another grade names its
# period in the mode's variables (CORE_PERIOD_NS).
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.142
}
