TAP checks on release 1.2
=========================

The TAP checks in ``tests/tap`` now run on ``rtl/`` and ``tb/`` as they
stand, by the rules of release 1.2 in the interface page (Clocks and
resets, Resets during a transfer between clocks). Release 1.1 can no
longer be built from this checkout, so its runs are dropped. You run one
check with ``make tap-NAME``, all five with ``make tap-checks`` and all five
for seeds 1, 2 and 3 with ``make tap-checks-seeds``. The seed is the make
variable ``TAP_SEED`` (1 by default). The bench runs ``clk`` at 7.142 ns
(140 MHz), the period that the sign-off passes, unless a sweep sets its own
clocks. Every run uses the simulator's Verilator form, which goes on past a
failed RTL assertion and counts it.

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

The checks were first run with ``clk`` at 8.695 ns (115 MHz), and again
at 7.142 ns once the bench took the 140 MHz grade's period. Sweeps that
set their own clocks were left as they were. No case fails at 7.142 ns.

.. list-table::
   :header-rows: 1

   * - Command
     - ``clk`` 8.695 ns
     - ``clk`` 7.142 ns
   * - ``make tap-checks`` (seed 1)
     - PASS, 0 failed RTL assertions, 2 min 56 s
     - PASS, 0 failed RTL assertions (part of the run below)
   * - ``make tap-checks-seeds``
     - PASS for seeds 1, 2 and 3, 0 failed RTL assertions, 7 min 56 s
     - PASS for seeds 1, 2 and 3, 0 failed RTL assertions, 9 min 21 s
       with the bench build
   * - ``make unit-dsb_tap``
     - 40 passed, 0 failed, after the bench fix below, under 1 s
     - 40 passed, 0 failed (``UNIT_PERIOD_NS``, see Unit benches)

Each of the five checks passed for every seed, with no RTL assertion and
no error in any part. The last lines of seed 3 read:

.. code-block:: text

   tap-bist-reset: PASS (seed 3, 0 failed RTL assertions, 0 errors)
   tap-checks: PASS (seed 3)
   tap-checks-seeds: PASS (seeds 1 2 3)

Seed 1 at 7.142 ns judged these cases, the same counts as at 8.695 ns:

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

In the trst_n sweeps of seed 1 the node took the cut write before trst_n
fell in 75 cases, within the window in 25 and never in 5 (77, 25 and 3 at
8.695 ns). Every branch of the window rule was reached in each seed. The
sweep of ``rst_n`` across the core exchange runs ``clk`` at the bench
period and passed its 80 cases in every seed.

Planted faults
--------------

Each fault is a patch of ``rtl/`` in ``tests/faults`` and an entry in
``signoff/yardarm_dsb.faults.toml``. Each was applied with ``patch -p1``
to its own scratch copy of the repository, with the TAP checks at
8.695 ns, and its command was run there with seed 1. Every one was caught,
with its own comparison failing.

At 7.142 ns, the sign-off's ``faults`` check of the release run
(``release-yardarm_dsb_140``, 25 of 25) ran each TAP fault's command with
seed 1. ``make tap-fault-seeds`` (``scripts/tap_fault_seeds.py``) then ran
the 13 faults whose command is a TAP check with seeds 1, 2 and 3, each in a
scratch copy of the tracked files with its patch applied, and counts a run
as caught only when its output holds the fault's ``says`` text. All 39 runs
were caught (570 s, three at a time; on commit ``4a2466e`` with the script
and this page not yet committed). The script was seen to fail on a bad input:
a fault list with one entry whose patch changes only the first comment of
``rtl/dsb_tap.sv``, run by ``make tap-update-edge``, gave
``tap-fault-seeds: FAIL (0 of 1 caught, seeds 1)`` and exit status 1.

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
the sign-off bench nor the TAP checks see them. Read against release 1.2's
rules, neither can be seen at a port, and both entries were removed from
``signoff/yardarm_dsb.reset_faults.toml`` together with their patches. The
16-cycle wait and the pass bits without reset stay in the RTL.

- The wait covered an ``rst_n`` of 4 ``clk`` cycles that ends before the
  node has seen the acknowledge fall. The reset now lasts 4 ``ring_clk``
  cycles as well, and the node's synchronizer shows the fall within 3
  edges. Once out of reset, the core raises the acknowledge in the
  ``clk`` edge that loads new copies, and the node takes them at least two
  ``ring_clk`` edges later.
- The pass bits were kept because the TAP could take them for two ``tck``
  edges after the reset had cleared done. The core's reset now clears the
  TAP's BIST synchronizer and its done register at once. The TAP loads the
  pass bits only while the synchronized done is 1 and the done register
  is 0, and shows them only with that register, so after ``rst_n`` it
  takes pass bits from the next run alone.

Each patch was applied to a scratch copy with the bench at 7.142 ns. The
core exchange part of ``tap-reset-sweeps`` (``+parts=2``, 50 s) passed
its 80 cases with no failed assertion, ``counter_copy_held`` among them,
and ``make tap-bist-reset`` (49 s) passed its 60 and 24 cases. Rows DR-17
and DR-22 of the design review were changed to match.

Unit benches
------------

You run one unit bench with ``make unit-NAME``, and all of them with
``make unit``, which stops at the first bench that fails (``make -k unit``
goes on). Each bench was run alone with ``make unit-NAME`` and seed 1, with
``clk`` at 8.695 ns; the table gives that run.

The three benches that run ``clk`` (``dsb_mbist``, ``dsb_ring_node``,
``dsb_tap``) take its period from the plusarg ``+period_ns``, which
``make unit`` sets from ``UNIT_PERIOD_NS`` (7.142 ns, the 140 MHz grade, by
default; ``UNIT_PERIOD_NS=8.695`` runs the 115 MHz grade). Each prints the
period it runs. Without the plusarg they keep 8.695 ns. The other benches
are cycle-based. ``make -k unit`` at 7.142 ns and again at 8.695 ns gave the
same counts in every bench: ``dsb_mbist`` 20 passed, ``dsb_tap`` 40 passed,
and ``dsb_ring_node`` 153 passed with the one RTL assertion failure below,
at both periods (7.4 s for all nine benches with their builds cached). The
ring node's configuration took 26 ``ring_clk`` cycles at 7.142 ns and 27 at
8.695 ns, which shows that the period took effect.

.. list-table::
   :header-rows: 1

   * - Bench
     - Passed
     - Failed
     - Result
     - Wall time
   * - ``dsb_buffer``
     - 391436
     - 0
     - PASS
     - 2.2 s
   * - ``dsb_c1_decoder``
     - 526
     - 0
     - PASS
     - 1.0 s
   * - ``dsb_c2_decoder``
     - 158
     - 0
     - PASS
     - 6.3 s
   * - ``dsb_ingest``
     - 262
     - 0
     - PASS
     - 0.4 s
   * - ``dsb_mbist``
     - 20 (17 before the correction below)
     - 0 (2 before)
     - PASS
     - 0.3 s
   * - ``dsb_ring_node``
     - 153
     - 0
     - FAIL, RTL assertion ``tap_command_held`` failed once
     - 0.2 s
   * - ``dsb_sequencer``
     - 1493
     - 0
     - PASS
     - 0.1 s
   * - ``dsb_streamer``
     - 1067659
     - 0
     - PASS
     - 0.2 s
   * - ``dsb_tap``
     - 40
     - 0
     - PASS
     - 0.1 s

``make unit`` now stops at ``dsb_ring_node`` (10.8 s), so ``dsb_sequencer``,
``dsb_streamer`` and ``dsb_tap`` are run only by their own targets. Both
faults below were already present at commit ``8350d8d``.

``dsb_mbist`` failed "reset state" and "rst_n clears done, pass,
BIST-active and dp_stop", because both expected the collars' pass bits to
read 0 in reset. Since DR-22 the pass bits have no reset, as the
specification gives for every register that holds the data of a handshake
between clocks, and the four-state simulator shows them as X until the
first run starts. The pass = 0 that the interface gives after ``rst_n``
is seen at the MBIST register, where the TAP masks the pass bits with its
done register. The bench contradicted the specification and was
corrected. "reset state" no longer looks at the pass bits, the second
check became "rst_n clears done, BIST-active and dp_stop", and a new check
"rst_n keeps the pass bits" follows it. With the pass bits' reset restored
in a scratch copy (the former fault ``bist_pass_reset``), the new check
fails and the others pass.

``dsb_ring_node`` passes its 153 checks, but the RTL assertion
``tap_command_held`` fails once, at the first rising edge of ``ring_clk``
(20 ns), while the node is still in reset:

.. code-block:: text

   ERROR: rtl/dsb_ring_node.sv:289: [ProcAssertFail] concurrent assertion failed
          Time: 20000  Scope: dsb_ring_node_tb.dut.tap_command_held

The assertion compares the TAP command with its value one edge earlier and
looks at the request and its synchronizer one and two edges back. At the
first two edges there is no earlier sample, and the simulator returns X
for each ``$past`` value. The bench drives the command at 0 from time 0,
so ``$changed`` is true against the X and the consequent is X, which
fails. With the command driven only from 30 ns in a scratch copy of the
bench, the assertion failed at 60 ns instead, from the missing second
sample of ``$past(tap_request, 2)``. At the top the TAP's command
registers have no reset and read X until the first command, which is why
the sign-off bench never trips it. The fault lies in the assertion, which
needs to be disabled for the first two edges after time 0, and not in
the bench. The RTL was left as it is, and the bench stays failing.

What was not checked
--------------------

- The TAP checks ran on the RTL only, with seeds 1 to 3, and the faults
  with seeds 1 to 3 at 7.142 ns (seed 1 only at 8.695 ns).
- Test-Logic-Reset by ``tms`` has no window check, because the interface
  states none for it.
- The sign-off fault list was not judged again after the two entries were
  removed.
