# Faults for the reset fixes at the clock-crossing handshakes

[[fault]]
patch = "tests/faults/tap_command_reset.patch"
fails = "bench"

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
patch = "tests/faults/ring_read_unqualified.patch"
fails = "bench"
