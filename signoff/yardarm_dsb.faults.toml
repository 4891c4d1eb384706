# Faults that plant the design review's failing cases

# DR-12: no close rule but a full half
[[fault]]
name = "close_on_full_half"
patch = "tests/faults/close_on_full_half.patch"
fails = "bench:run/test=decode"

# DR-13: packets without their sub-dataset number
[[fault]]
name = "constant_tid"
patch = "tests/faults/constant_tid.patch"
fails = "bench"

# DR-15: BIST writes during shift
[[fault]]
name = "bist_write_in_shift"
patch = "tests/faults/bist_write_in_shift.patch"
command = "make unit-dsb_buffer"
says = "unit: dsb_buffer FAIL"

# Header for a row that another lane has just abandoned
[[fault]]
name = "release_in_turn"
patch = "tests/faults/release_in_turn.patch"
command = "make unit-dsb_ingest"
says = "FAIL: copy of row 60 ending with the abandoning lane_start is accepted"

# Header granted in the cycle of its lane's next lane_start
[[fault]]
name = "header_granted_with_start"
patch = "tests/faults/header_granted_with_start.patch"
command = "make race-checks-lanes4 RACE_PARTS=service_h7"
says = "service_h7 FAIL"

# Release of a pair cut in the cycle of its acceptance, judged on the
# lane's previous half
[[fault]]
name = "release_judged_on_previous_half"
patch = "tests/faults/release_judged_on_previous_half.patch"
command = "make race-checks-lanes4 RACE_PARTS=service_h6_half1"
says = "service_h6_half1 FAIL"

# Stream start lost while a cut packet waits for the host
[[fault]]
name = "start_lost_after_restart"
patch = "tests/faults/start_lost_after_restart.patch"
command = "make race-checks-lanes8 RACE_PARTS=bist_ready_late"
says = "bist_ready_late FAIL"

# Closing beat of a cut packet taken for the end of the next packet
[[fault]]
name = "done_on_closing_beat"
patch = "tests/faults/done_on_closing_beat.patch"
command = "make unit-dsb_streamer"
says = "unit: dsb_streamer FAIL"

# DR-14: scan_en held at 1 in the shift constraints. The check reads the
# final netlist as built, so the copy needs no new layout.
[[fault]]
name = "shift_scan_en_held"
patch = "tests/faults/shift_scan_en_held.patch"
command = "make check-shift-capture THREADS=2"
says = "check: shift capture FAIL"
needs = ["build/flow/7_final.v"]

# DR-20: the read byte loaded in frames for other nodes
[[fault]]
name = "ring_read_unqualified"
patch = "tests/faults/ring_read_unqualified.patch"
fails = "bench:run/test=ring"

# BIST collars that ignore one data bit, the one held at 0 in macro 0.
# Only the mbist_faults run has a faulty macro, so no other run can fail.
[[fault]]
name = "collar_ignores_bit"
patch = "tests/faults/collar_ignores_bit.patch"
fails = "bench"

# The TAP's update stages on the rising tck edge, as release 1.1 had them
[[fault]]
name = "tap_update_rising_edge"
patch = "tests/faults/tap_update_rising_edge.patch"
command = "make tap-update-edge"
says = "tap-update-edge: FAIL"

# The TAP's synchronizers not cleared by the node and core resets, as
# release 1.1 had them
[[fault]]
name = "tap_old_handshake"
patch = "tests/faults/tap_old_handshake.patch"
command = "make tap-reset-sweeps"
says = "tap-reset-sweeps: FAIL"

# A node reset drops the TAP's access: the write result across ring_rst_n
[[fault]]
name = "tap_access_node_reset"
patch = "tests/faults/tap_access_node_reset.patch"
command = "make tap-reset-sweeps"
says = "outcome ring_reset_write_result: wrong"

# The same fault seen by the first access after ring_rst_n
[[fault]]
name = "tap_access_node_reset_after"
patch = "tests/faults/tap_access_node_reset.patch"
command = "make tap-resets"
says = "outcome after_ring_reset_capture: wrong"

# SCRATCH kept through ring_rst_n: the written register across the reset
[[fault]]
name = "node_scratch_kept"
patch = "tests/faults/node_scratch_kept.patch"
command = "make tap-reset-sweeps"
says = "outcome ring_reset_written_scratch: wrong"

# The same fault seen by the first access after ring_rst_n
[[fault]]
name = "node_scratch_kept_after"
patch = "tests/faults/node_scratch_kept.patch"
command = "make tap-resets"
says = "outcome after_ring_reset_scratch: wrong"

# The TAP result cleared by ring_rst_n: the read result across the reset
[[fault]]
name = "tap_result_reset_read"
patch = "tests/faults/tap_result_reset.patch"
command = "make tap-reset-sweeps"
says = "outcome ring_reset_read_result: wrong"

# The configuration snapshot cleared by ring_rst_n: reset values taken
# while the node is still in reset
[[fault]]
name = "snapshot_reset_early"
patch = "tests/faults/snapshot_reset.patch"
command = "make tap-reset-sweeps"
says = "outcome node_exchange_no_early_reset_values: wrong"

# The snapshot cleared and CONTROL and IDLE_LIMIT kept: the core leaves
# the reset values again
[[fault]]
name = "node_snapshot_reset_registers_kept"
patch = "tests/faults/node_snapshot_reset_registers_kept.patch"
command = "make tap-reset-sweeps"
says = "outcome node_exchange_no_return_from_reset_values: wrong"

# IDLE_LIMIT reset to 0 in the node: the core takes a value that is
# neither the old, the new nor the reset one
[[fault]]
name = "node_idle_limit_reset_zero"
patch = "tests/faults/node_idle_limit_reset_zero.patch"
command = "make tap-reset-sweeps"
says = "outcome node_exchange_no_other_values: wrong"

# The snapshot taken when a transfer ends: the reset values reach the core
# past the exchange bound
[[fault]]
name = "node_snapshot_at_transfer_end"
patch = "tests/faults/node_snapshot_at_transfer_end.patch"
command = "make tap-reset-sweeps"
says = "outcome node_exchange_reset_values_at_bound: wrong"

# An Update-DR of RING dropped while the node is in reset: no request
[[fault]]
name = "tap_update_in_node_reset"
patch = "tests/faults/tap_update_in_node_reset.patch"
command = "make tap-resets"
says = "outcome after_ring_reset_requests: wrong"

# A waiting command kept through trst_n: the node takes an access past the
# 4 ring_clk cycles after trst_n
[[fault]]
name = "tap_waiting_kept_through_trst"
patch = "tests/faults/tap_waiting_kept_through_trst.patch"
command = "make tap-resets"
says = "outcome trst_window: wrong"
