# Faults of release 1.2

# The update stages on the rising tck edge, as release 1.1 has them
[[fault]]
name = "eco_update_rising_edge"
patch = "tests/faults/eco_update_rising_edge.patch"
command = "make eco-update-edge ECO_RTL=patched"
says = "eco-update-edge: FAIL"

# The TAP's synchronizers not cleared by the node and core resets, as
# release 1.1 has them
[[fault]]
name = "eco_old_handshake"
patch = "tests/faults/eco_old_handshake.patch"
command = "make eco-reset-sweeps ECO_RTL=patched"
says = "eco-reset-sweeps: FAIL"
