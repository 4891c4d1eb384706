TAP checks on release 1.2
=========================

The TAP checks in ``tests/tap`` now run on ``rtl/`` and ``tb/`` as they
stand, by the rules of release 1.2 in the interface page (Clocks and
resets, Resets during a transfer between clocks). Release 1.1 can no
longer be built from this checkout, so its runs are dropped. You run one
check with ``make tap-NAME``, all five with ``make tap-checks`` and all five
for seeds 1, 2 and 3 with ``make tap-checks-seeds``. The seed is the make
variable ``TAP_SEED`` (1 by default). Every run below used ``clk`` at
115 MHz unless a sweep sets its own clocks, and the simulator's Verilator
form, which goes on past a failed RTL assertion and counts it.

Two checks were added for open review points. The trst_n sweeps of
``tap-resets`` judged only the value that SCRATCH ends with. They now also
record every access that the ring node takes from the TAP and require that
the node takes the cut write once or not at all, only within 4 ``ring_clk``
cycles of trst_n falling. SCRATCH at the end of that window must equal the
value read later, and the node's handshake must be at rest by then. Each
outcome comparison after ``ring_rst_n`` is also counted under its own name
(``outcome NAME: right`` or ``wrong``), so that a planted fault shows which
comparison it breaks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make tap-checks`` (seed 1)
     - PASS, 0 failed RTL assertions
     - 2 min 56 s
   * - ``make tap-checks-seeds``
     - PASS for seeds 1, 2 and 3, 0 failed RTL assertions
     - 7 min 56 s
   * - ``make unit-dsb_tap``
     - 40 passed, 0 failed, after the bench fix below
     - under 1 s

Seed 1 judged these cases:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Cases
     - Outcome comparisons
   * - ``ring_rst_n`` across a TAP read or write, ``tck`` at 1 MHz or
       stopped
     - 4 x 131 ring_clk cycles
     - ring_reset_write_result, ring_reset_written_scratch,
       ring_reset_read_result
   * - ``ring_rst_n`` across the node exchange, ``clk`` at 1 MHz
     - 1196
     - node_exchange_no_early_reset_values,
       node_exchange_no_return_from_reset_values,
       node_exchange_no_other_values, node_exchange_reset_values_at_bound
   * - TAP access right after ``ring_rst_n``
     - 80
     - after_ring_reset_capture, after_ring_reset_scratch,
       after_ring_reset_requests
   * - trst_n across a TAP write, alone and with a second one waiting
     - 40 and 65
     - trst_window
   * - Test-Logic-Reset by ``tms`` across a TAP write
     - 40 and 65
     - (final value and requests)

In the trst_n sweeps the node took the cut write before trst_n fell in 77
cases, within the window in 25 and never in 3, so every branch of the
window rule was reached.

Planted faults
--------------

Each fault is a patch of ``rtl/`` in ``tests/faults`` and an entry in
``signoff/yardarm_dsb.faults.toml``. Each was applied with ``patch -p1``
to its own scratch copy of the repository, with the TAP checks as
committed here, and its command was run there with seed 1. Every one was caught, with its own
comparison failing.

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Failing comparison (cases)
   * - tap_update_rising_edge
     - ``make tap-update-edge``
     - 305 findings on test_mode, mbist_request and the ring command
   * - tap_old_handshake
     - ``make tap-reset-sweeps``
     - ring_reset_written_scratch and ring_reset_read_result (6 of 262)
   * - tap_access_node_reset
     - ``make tap-reset-sweeps``
     - ring_reset_write_result (262 of 262)
   * - tap_access_node_reset
     - ``make tap-resets``
     - after_ring_reset_capture (37 of 80)
   * - node_scratch_kept
     - ``make tap-reset-sweeps``
     - ring_reset_written_scratch (164 of 262)
   * - node_scratch_kept
     - ``make tap-resets``
     - after_ring_reset_scratch (40 of 80)
   * - tap_result_reset
     - ``make tap-reset-sweeps``
     - ring_reset_read_result (164 of 262)
   * - snapshot_reset
     - ``make tap-reset-sweeps``
     - node_exchange_no_early_reset_values (399 of 1196)
   * - node_snapshot_reset_registers_kept
     - ``make tap-reset-sweeps``
     - node_exchange_no_return_from_reset_values (399 of 1196)
   * - node_idle_limit_reset_zero
     - ``make tap-reset-sweeps``
     - node_exchange_no_other_values (1196 of 1196)
   * - node_snapshot_at_transfer_end
     - ``make tap-reset-sweeps``
     - node_exchange_reset_values_at_bound (473 of 1196)
   * - tap_update_in_node_reset
     - ``make tap-resets``
     - after_ring_reset_requests (37 of 80)
   * - tap_waiting_kept_through_trst
     - ``make tap-resets``
     - trst_window (22 of 105)

Each check took 5 s to 55 s on a faulty copy.

Unit testbench of the TAP
-------------------------

``make unit-dsb_tap`` had not been run on the folded RTL, and it did not
build. The bench left the TAP's new ``core_rst_n`` and ``ring_rst_n``
inputs open and read ``ring_done_q``, which is now the term ``ring_done``.
Once both were mended, one check failed: "five tms-high edges reset from
every state", from Shift-DR, Pause-DR, Capture-DR, Shift-IR, Pause-IR and
Capture-IR. From these states the fifth rising edge is the one that enters
Test-Logic-Reset, and in release 1.2 the update stages (``ir_q``,
``test_mode``) clear at the falling edge after it, as the interface states.
The bench looked half a period too early. It now judges after that falling
edge, and all 40 checks pass. No RTL fault was found.

Other faults in the sign-off configuration
------------------------------------------

``patch --dry-run -p1`` was run on every patch named in
``signoff/yardarm_dsb.faults.toml`` and ``signoff/yardarm_dsb.reset_faults.toml``.
``bist_done_early`` and ``tap_command_reset`` no longer applied, because
the TAP's Capture-DR of MBIST and its command register changed in release
1.2. Both were rebased to plant the same fault in the new TAP. All others
applied unchanged.

The whole list was then judged by the sign-off command in this checkout
(``signoff run signoff/yardarm_dsb.toml --only faults --out
/var/cache/yardarm-dsb/so_faults_tap -j 4``, 21 min). It passed 24 of 27
entries, the 13 above among them, and failed three:

.. code-block:: text

   FAIL  faults       24 of 27 items passed, 1276 s
         error shift_scan_en_held: the command fails without the fault: make: *** [Makefile:355: check-shift-capture] Error 1
         fail core_exchange_early: no item of bench went from pass to fail
         fail bist_pass_reset: no item of bench went from pass to fail

``shift_scan_en_held`` could not be judged, because its command reads
``build/flow/7_final.v`` and no layout had been built in this checkout.
``core_exchange_early`` and ``bist_pass_reset`` still apply, but neither
the sign-off bench nor the TAP checks see them (``make tap-reset-sweeps``
and ``make tap-bist-reset`` pass with each). Release 1.2 holds every reset
for 4 cycles of both clocks and clears the TAP's BIST synchronizer with
``rst_n``, so the settle wait that the first removes and the held pass bits
that the second clears may no longer be needed. That was not confirmed,
and both entries stand as misses.

What was not checked
--------------------

- The TAP checks ran on the RTL only, with seeds 1 to 3, and the faults
  with seed 1 only.
- Test-Logic-Reset by ``tms`` has no window check, because the interface
  states none for it.
- ``make unit`` stops at ``dsb_mbist`` (17 passed, 2 failed: "reset state"
  and "rst_n clears done, pass, BIST-active and dp_stop"), and
  ``dsb_ring_node`` passes its 153 checks but fails on the RTL assertion
  ``tap_command_held``. Both fail at commit ``8350d8d`` too, before the
  TAP patches were folded in, so the fold did not cause them.
  They were not examined further.
