# Faults for the reset fixes at the clock-crossing handshakes. The TAP
# command cleared by trst_n differs at no port in zero-delay simulation, and
# is caught by the ring node's assertion that the command holds until the
# node has seen the request fall (design review DR-16).

[[fault]]
name = "tap_command_reset"
patch = "tests/faults/tap_command_reset.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/core_copy_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_exchange_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/snapshot_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_result_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_pass_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_done_early.patch"
fails = "bench"
