# Faults for the reset fixes at the clock-crossing handshakes. The TAP
# command cleared by trst_n differs at no port in zero-delay simulation, and
# is caught by the ring node's assertion that the command holds until the
# node has seen the request fall (design review DR-16).
#
# The core's 16-cycle wait after rst_n and the collars' pass bits without
# reset have no fault here, because neither is seen at a port under the
# minimum reset pulses. An rst_n of 4 ring_clk cycles lets the node see the
# acknowledge fall before the core leaves reset, and the core's reset clears
# the TAP's BIST synchronizer and done register, which mask the pass bits.

[[fault]]
name = "tap_command_reset"
patch = "tests/faults/tap_command_reset.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/core_copy_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/snapshot_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_result_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_done_early.patch"
fails = "bench"
