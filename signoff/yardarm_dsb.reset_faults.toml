# Faults for the reset fixes at the clock-crossing handshakes
# The TAP command cleared by trst_n and the read byte loaded in foreign
# frames have no fault here, because in zero-delay simulation neither
# differs at any port (design review DR-16 and DR-20)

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
