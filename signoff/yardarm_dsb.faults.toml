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
