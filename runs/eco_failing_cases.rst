TAP ECO checks on releases 1.1 and 1.2
======================================

The TAP ECO of release 1.2 moves the update stages to the falling edge of
``tck``, clears the TAP's synchronizers with the node and core resets,
states every reset pulse in both clocks and drops the lower clock bounds
(TAP ECO, sections Update stages, Handshakes and resets, Access bound).
The ECO bench in ``tests/eco`` checks these points. Each check was run
first on the RTL of release 1.1 (``ECO_RTL=frozen``), judged by the rules
that release states, and then on the patched RTL (``ECO_RTL=patched``) by
the rules of release 1.2. A check that release 1.1 passes by its own rules
was also run on that RTL by the rules of release 1.2
(``ECO_RELEASE=1.2``), or on faults planted in a copy of the patched RTL.
All runs used seed 1, ``clk`` at 115 MHz unless stated and the simulator's
Verilator form, which goes on past a failed RTL assertion and counts it.
The checks of this pass ran on the RTL patch of the working tree (git blob
``9c7c80c``).

.. list-table::
   :header-rows: 1

   * - Check
     - Clocks
     - Release 1.1
     - Release 1.2
   * - ``eco-update-edge``
     - ``tck`` 20 MHz, ``ring_clk`` 25 MHz, 1 MHz for a quarter of the run
     - FAIL, 279 misses
     - PASS
   * - ``eco-reset-sweeps``, ``ring_rst_n`` across a TAP access
     - ``tck`` 1 MHz or stopped, ``ring_clk`` 25 MHz
     - FAIL, 94 failed assertions, outcomes as the 1.1 table allows
     - PASS
   * - ``eco-reset-sweeps``, ``rst_n`` across the core exchange
     - ``ring_clk`` 1 MHz
     - FAIL in 23 of 80 cases, 81 failed assertions
     - PASS, 80 cases
   * - ``eco-reset-sweeps``, ``ring_rst_n`` across the node exchange
     - ``clk`` 1 MHz, ``ring_clk`` 25 MHz
     - FAIL in 1076 of 1196 cases, 745 failed assertions
     - PASS, 1196 cases
   * - ``eco-tap-resets``, ``trst_n`` and Test-Logic-Reset across a TAP
       write, and the first access after each reset
     - ``tck`` 20 MHz, ``ring_clk`` 1 MHz, and both rated after
       ``ring_rst_n``
     - PASS by the 1.1 rules, FAIL in 4 of 65 cases by the 1.2 table
     - PASS, 290 cases
   * - ``eco-bist-reset``
     - ``tck`` 1 MHz or stopped
     - PASS by the 1.1 rules, FAIL in 14 of 60 cases by the 1.2 table
     - PASS, 84 cases
   * - ``eco-tap-ratios``
     - ``tck`` 1 and 20 MHz against ``ring_clk`` 1 and 25 MHz
     - FAIL at ``tck`` 20 MHz, ``ring_clk`` 1 MHz
     - PASS

Update edge
-----------

The check follows the controller from ``tms`` and ``tdi`` and watches
``test_mode``, ``mbist_request`` and the ring command nets of the top
level. Each change must fall on a falling edge in Update-IR, Update-DR or
Test-Logic-Reset, or on ``trst_n``, and must carry what was shifted in. It
drove 400 random operations: instruction loads, full scans with random
data and pauses, resets by ``tms`` and by ``trst_n``, and stops of ``tck``.
On release 1.1 every update came half a period late:

.. code-block:: text

   MISS ring command: command changed to 0x030972 at the rising tck edge leaving TAP_UPDATE_DR
   MISS ring command: tap_ring_request changed to 1 at the rising tck edge leaving TAP_UPDATE_DR
   MISS update edge mbist_request: mbist_request is 0 after the falling edge in TAP_UPDATE_DR, expected 1
   MISS update edge mbist_request: mbist_request changed to 1 at the rising tck edge leaving TAP_UPDATE_DR
   MISS update edge test_mode: test_mode is 0 after the falling edge in TAP_UPDATE_IR, expected 1
   MISS update edge test_mode: test_mode changed to 1 at the rising tck edge leaving TAP_UPDATE_IR
   misses of kind 'ring command': 203
   misses of kind 'update edge mbist_request': 46
   misses of kind 'update edge test_mode': 30

On release 1.2 the check passed with 324 update edges and 95 RING updates,
of which 77 issued a request, 6 of them at a later falling edge because the
access before was still finishing. The other 18 were replaced by a later
Update-DR or dropped by a reset.

The memories' assertions are held off while test mode is high, as the
``scan`` run of the sign-off bench does. Without that, a random load of
SCAN during a BIST run failed ``bist_switch_quiet`` on all 16 macros of
release 1.1, because test mode forces BIST-active low.

Reset sweeps
------------

``ring_rst_n`` was pulsed for its minimum (4 ``ring_clk`` cycles, which
are longer than 4 ``clk`` cycles) in every ``ring_clk`` cycle from the
issuing edge of a TAP read or write of SCRATCH until the TAP can have seen
the acknowledge fall, with ``tck`` at 1 MHz and again with ``tck`` stopped
from its last edge before the reset until 40 ``ring_clk`` cycles after it.
The commands are shifted at 20 MHz and ``tck`` runs at 1 MHz from the
edge that enters Update-DR until the scan that captures the result. The
access spans 153 ``ring_clk`` cycles on release 1.1 and 128 on release 1.2.

On release 1.1 every Capture-DR and every SCRATCH value was one that the
1.1 table allows, but the TAP's assertion ``ring_result_held`` failed 44
times in the read sweep with ``tck`` at 1 MHz and 50 times with ``tck``
stopped, and never in the write sweeps. The node performed the access
again after its reset and changed the result while the TAP's synchronizer
still held the old acknowledge. On release 1.2 all 4 sweeps of 131 cases
passed with no failed assertion. In 82 cases of each the request had
fallen before the reset, and the read returned the value from before the
reset or a written SCRATCH held its reset value, as the 1.2 table gives.

The first sweep of ``rst_n`` across the exchange between the core and the
node (805 offsets of one ``clk`` cycle) never gave a verdict. Its first
case placed the reset half a nanosecond after the core took the new
IDLE_LIMIT, but the loop saw the take only at the next ``clk`` edge, so the
delay to the reset was negative. The simulator reads a negative delay as
about 2^64 time units: a ten-line test with ``#(-3.0)`` had not woken after
100 us. The run then only turned the clocks over until the bench's watchdog
at 200 ms of simulated time, which at about 110 us of simulated time a
second (3 ms took 24 s) is half an hour. The sweep would also have needed
about 48 ms of simulated time, some 450 s, without the hang.

Every wait on a computed moment now goes through ``wait_until``, which
never waits on a negative delay, and each case runs under a watchdog that
ends the check with the case named (``watchdog: ... did not finish in ...
us``) instead of letting it wait. The sweeps print a line every few
``ring_clk`` cycles.

The new sweep pulses ``rst_n`` for its minimum (4 ``ring_clk`` cycles,
4000 ns, on release 1.2 and 4 ``clk`` cycles, 34.8 ns, on release 1.1) in
each of the 20 ``ring_clk`` cycles after the core takes a new IDLE_LIMIT,
which is one exchange bound (16 ``ring_clk`` plus 8 ``clk`` cycles) and 3
cycles more, at 4 random points in each cycle, so at random ``clk``
phases. Each case counts one more bad header after the take, reads
HEADER_ERRORS across the reset, and requires the node's copy from before
or after that header (or the cleared counters, where the read is served
two ``ring_clk`` cycles or more after the core left reset), the core working with the node's IDLE_LIMIT and
ENABLE again at the exchange bound after it leaves reset, and
HEADER_ERRORS and STATUS current after that. Release 1.2 passed all 80
cases. On release 1.1, where ``ring_clk`` at 1 MHz lies below the lowest
rate that release allows, 23 of 80 cases failed. The read returned the
cleared counters about one ``ring_clk`` cycle after the 34.8 ns reset, too
soon for a transfer that started after the core left reset, so the node
took them from the exchange that the reset met. The node's assertion
``counter_copy_held`` failed 81 times:

.. code-block:: text

   MISS rst_n across the core exchange: rst_n in ring_clk cycle 0 after the take, 141.2 ns into it: HEADER_ERRORS read 0x0000 across the reset, not 1 or 2
   reset_sweeps: rst_n across the core exchange failed in 23 of 80 cases (core late in 0): 0.0 0.2 0.3 1.0 1.1 1.2 1.3 6.2 7.0 7.3 8.2 8.3 ...
   %Error: dsb_ring_node.sv:295: Assertion failed in dsb_eco_tb.dut.u_ring.counter_copy_held: 'assert' failed.

``ring_rst_n`` was swept the other way, across the exchange from the node
to the core, with ``clk`` at 1 MHz and ``ring_clk`` at 25 MHz. Each case
sets ENABLE to 0 and an IDLE_LIMIT that the core takes, then writes a new
IDLE_LIMIT and pulses ``ring_rst_n`` for its minimum (4 ``clk`` cycles,
4000 ns, on release 1.2 and 4 ``ring_clk`` cycles, 160 ns, on release 1.1)
in one of the 299 ``ring_clk`` cycles from the first byte of that write,
at 4 random points in each cycle. That covers the frame and one exchange
bound with 3 ``clk`` cycles to spare. At every falling ``clk`` edge the
core must hold the old pair, or the new one once the node can have taken
it, or the reset values once the node has left reset, never a mix and
never an old value after the reset values. It must hold the reset values
at the exchange bound after the node leaves reset. Release 1.2 passed all
1196 cases, 801 of them with the new limit taken before the reset. On
release 1.1, whose bound of 16 ``ring_clk`` cycles assumes ``clk`` 7 times
faster, the reset values were late in 1076 cases. No mixed or foreign
value was seen, and the assertion ``snapshot_held`` of the node's core
side failed 745 times:

.. code-block:: text

   MISS ring_rst_n across the node exchange: ring_rst_n in ring_clk cycle 0 of the write, 30.2 ns into it: core has ENABLE 0, IDLE_LIMIT 0x299e at the bound, 761.0 ns after ring_rst_n rose (old 0x299e, new 0x4512)
   reset_sweeps: ring_rst_n across the node exchange, reset values late at the bound in 1076 cases, taken before the node left reset 0 times, left again 0 times, other values taken 0 times
   %Error: dsb_ring_core_side.sv:82: Assertion failed in dsb_eco_tb.dut.u_ring.u_core_side.snapshot_held: 'assert' failed.

TAP resets
----------

``eco-tap-resets`` runs ``tck`` at 20 MHz and ``ring_clk`` at 1 MHz, so
that a second Update-DR comes while the first access is still in
progress. Each case writes a random value to SCRATCH on the ring, issues a
TAP write of a second value and, in the sweeps with a command waiting,
scans a third value into the RING register right after it. The TAP reset
then falls in one ``ring_clk`` cycle counted from the last Update-DR, at 5
random points in each cycle. ``trst_n`` lasts its minimum (4 ``ring_clk``
cycles, 4000 ns, on release 1.2 and 2 ``tck`` cycles on release 1.1).
Test-Logic-Reset by ``tms`` is placed so that its first falling edge in
that state lies in the cycle. The requests that rise before the reset
takes effect count as issued. A write alone spans 8 ``ring_clk`` cycles
(acknowledge low 5.5 us after the issue), and one with a second write
waiting 13 (10.2 us).

After the reset the bench loads RING from the first ``tck`` edge out of
Test-Logic-Reset and scans in a read of SCRATCH, whose Capture-DR must
show done = 0. After 9 ``tck`` plus 9 ``ring_clk`` cycles the next scan must
show that read done with the value that SCRATCH ends with. By ``tms`` the
last issued write must stand and a waiting one must never be issued. By
``trst_n`` SCRATCH must hold the last issued value or the one before it.
Exactly one request, the read, may rise after the reset.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Cases
     - Two requests before the reset
     - Last issued write performed, 1.2
     - Release 1.1
     - Release 1.2
   * - ``trst_n``, write alone
     - 40
     - 0
     - 40
     - PASS
     - PASS
   * - ``trst_n``, second write waiting
     - 65
     - 43
     - 62
     - PASS
     - PASS
   * - ``tms``, write alone
     - 40
     - 0
     - 40
     - PASS
     - PASS
   * - ``tms``, second write waiting
     - 65
     - 44
     - 65
     - PASS, FAIL in 4 by the 1.2 table
     - PASS

On release 1.1 Test-Logic-Reset withdraws the request, which its table
allows, and in 4 cases the node never performed a write that had been
issued:

.. code-block:: text

   MISS Test-Logic-Reset by tms across a TAP write with a second one waiting: reset in ring_clk cycle 4, 4600.0 ns after the anchor edge, 2 issued: the issued write of the second value was not performed (SCRATCH 0x42d7, before 0x8d81, first 0x42d7, second 0x21fb)

The ``trst_n`` sweeps pass on release 1.1 by both tables, so two faults
were planted in a copy of the patched RTL instead. With the register that
holds a waiting command cleared neither by ``trst_n`` nor in
Test-Logic-Reset, the ``trst_n`` sweep with a write waiting failed in 22
of 65 cases and the ``tms`` sweep in 10:

.. code-block:: text

   MISS trst_n across a TAP write with a second one waiting: reset in ring_clk cycle 0, 662.1 ns after the anchor edge, 1 issued: 2 requests after the reset, expected only the read (SCRATCH 0x4e93, before 0x8278, first 0x4e93, second 0x236f)

Accesses after each reset
-------------------------

The access in the first cycle after ``trst_n`` and after Test-Logic-Reset
is the read made in every case above. ``eco-tap-resets`` also places the
Update-DR of a TAP read or write of SCRATCH from 2 ``ring_clk`` cycles
before the end of a ``ring_rst_n`` pulse to 6 after it, at 5 random points
in each cycle, with ``tck`` at 20 MHz and ``ring_clk`` at 25 MHz. The node
must perform it once out of reset: Capture-DR shows it done, a write
stands and a read returns the reset value 0. All 80 cases passed on both
releases. The second planted fault, the node's acknowledge register reset
to 1, left these outcomes right, but the TAP's assertion
``ring_result_held`` failed 19 times, which fails the check.

A ring frame right after ``ring_rst_n`` (ignored at the second
``ring_clk`` edge after the release, served at the third) and a lane pair
right after ``rst_n`` (dropped at the second ``clk`` edge, landed at the
third) are in the ``resets`` run of the sign-off bench, which
``eco/tb.patch`` already pulses at the 1.2 minimum. No new check was
added for them.

BIST result
-----------

``eco-bist-reset`` sets the BIST request at the rated ``tck``, then runs
``tck`` at 1 MHz. Done rises in the core 120.5 ns after the 45th slow edge
on release 1.2 and 624.9 ns after it on release 1.1, whose request is set
half a period later. With ``tck`` running, ``rst_n`` is pulsed for its
minimum at 2 random points in each ``tck`` period from the one before done
to the fourth after it, and the MBIST register is captured at edge 0 (the
last before the reset) to 4 after it, 60 cases. With ``tck`` stopped two
periods before done, ``rst_n`` falls 0.05 to 3 us after done, ``tck``
starts again 0.1 to 20 us after ``rst_n`` rises and the capture is at edge
1 to 4 after that, 24 cases. Edge 0 must show done = 0 and pass = 0, or done
= 1 with all 16 pass bits. From the second edge (release 1.2) or the
fourth (release 1.1) done and pass must read 0. Edge 1 is not judged.
After each case the request is cleared and ``rst_n`` pulsed, and the
register must then read 0.

Release 1.2 passed all 84 cases and never showed done = 1 at edge 1.
Release 1.1 passed by its own rules, but showed done = 1 at edge 1 in 4
cases and at edge 2 or 3 in 14. By the 1.2 table 14 of the 60 cases with
``tck`` running failed:

.. code-block:: text

   MISS rst_n across the BIST result, tck at 1 MHz: rst_n 1587.3 ns from done, Capture-DR at tck edge 2 after it: active 1, done 1, pass 0xffff
   bist_reset: rst_n across the BIST result, tck at 1 MHz failed in 14 of 60 cases: 1.0@3 1.1@3 2.0@2 2.0@3 2.1@2 2.1@3 3.0@2 3.0@3 3.1@2 3.1@3 4.0@2 4.0@3 ...

Access bound
------------

Each ratio loads 32 accesses, captures each in the scan that loads the
next, steps the capture from two ``tck`` cycles below the bound to one
beyond it and moves ``ring_clk`` by a random part of a period in a long
wait after every eighth access. An access is judged only when the
Capture-DR before its load showed the access before it done. On release
1.2 the bound starts at the falling edge that issued the access, and the
scans pause in Pause-DR so that Update-DR falls just below or just beyond
3 ``tck`` plus 3 ``ring_clk`` cycles after that Capture-DR. Beyond it the
request must rise at the Update-DR itself.

.. list-table::
   :header-rows: 1

   * - ``tck`` (ns)
     - ``ring_clk`` (ns)
     - Bound (ns)
     - Release 1.1, judged, late
     - Release 1.2, judged, late
   * - 1000
     - 1000
     - 6000
     - 28, 0
     - 32, 0
   * - 1000
     - 40
     - 3120
     - 24, 0
     - 32, 0
   * - 50
     - 1000
     - 3150
     - 6, 1
     - 32, 0
   * - 50
     - 40
     - 270
     - 28, 0
     - 28, 0

Release 1.1 missed the bound where ``ring_clk`` is 20 ``tck`` periods, as
the TAP ECO says:

.. code-block:: text

   MISS access bound: tap ratios: tck 50.000 ns, ring_clk 1000.000 ns: done = 0 or a wrong result in 1 of 1 Capture-DR edges beyond the bound of 3150.000 ns, first 0x000000, expected 0xc00000, at 3200.000 ns

A first version stretched ``ring_clk`` inside the scan, between Capture-DR
and Update-DR. On release 1.2 it then reported one access issued 150 ns
after its Update-DR, 3175 ns after the Capture-DR, which is beyond the
nominal 3150 ns but not beyond 3 stretched ``ring_clk`` cycles. The stretch
now lies only in a wait that no judged window holds, and the case passes.

Patched sign-off bench
----------------------

The patched bench checks the release 1.2 rules in its existing runs. The
``tap`` run takes the access bound from the falling edge in Update-DR and
sweeps five ratios that release 1.1 did not allow, the ``reset_sweep`` run
pulses every reset at its 1.2 minimum, reads SCRATCH across ``ring_rst_n``
with ``tck`` running and stopped, adds Test-Logic-Reset by ``tms`` across a
TAP write and a done = 0 check after each TAP reset, and requires the BIST
result to read 0 from the second ``tck`` edge after ``rst_n`` falls.

All twelve runs passed on the patched RTL. They took 79.3 s together in the
Verilator form built by ``make eco-bench``, against 94.7 s for the frozen
bench on release 1.1 built the same way on the same machine, which was
loaded by other work. The sign-off command's own run of the bench, at the
end of this pass, is given below. The patched ``tap`` run on release 1.1
failed as it should:

.. code-block:: text

   MISS ring_out byte between frames: expected 0xf0, got 0x00
   MISS tap latency: done = 0 at Capture-DR 5 tck cycles after Update-DR in 40 of 80 phases, first with ring_clk rising 26.80 ns after the update edge

The BIST capture at the first ``tck`` edge after ``rst_n`` falls is not
judged, since the TAP ECO calls it undefined.

At the end of this pass the sign-off command ran the ECO's configuration
once, with ``--only lock,design,bench -j 4``, in 233 s. The lock check was
not applicable, since no lock folder is present. The design check passed
14 of 14 items and the bench 17 of 17, in the command's own Verilator
build, with 38.9 s of simulation for the twelve runs, under the 40 s
limit:

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Run
     - Time (s)
   * - ``workload``
     - 4.08
     - ``mbist_midstream``
     - 2.97
   * - ``decode``
     - 5.04
     - ``resets``
     - 3.28
   * - ``backpressure``
     - 3.33
     - ``scan``
     - 0.83
   * - ``headers``
     - 4.52
     - ``cutoffs``
     - 1.00
   * - ``ring``
     - 0.60
     - ``reset_sweep``
     - 9.48
   * - ``tap``
     - 3.39
     - ``mbist_faults``
     - 0.41

Its figures were 13,186 drain cycles, 5,203 BIST cycles, a C2 window from
416,223 ns to 484,867 ns with at least 986 bytes a lane at 8.007 cycles a
byte, and a stream window to 518,251 ns with 480 bytes a lane at 8 cycles a
byte. The verdict was SIGNOFF PARTIAL, because every other check was left
out on purpose.

The first line comes from the ring checker, which now takes the node as
reset at the falling edge in Update-IR when SCAN is left, half a period
before release 1.1 drops test mode. The patched ``reset_sweep`` run on
release 1.1 stopped at its first failed assertion ``ring_result_held``.

Run times
---------

Each make target runs its parts side by side, at most three at once. The
times are wall clock on a machine shared with layout runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Parts
     - Release 1.1 (s)
     - Release 1.2 (s)
   * - ``eco-reset-sweeps``
     - TAP access, core exchange, node exchange
     - 74
     - 59
   * - ``eco-tap-resets``
     - ``trst_n``, ``tms``, after ``ring_rst_n``
     - 40 (43 by the 1.2 table)
     - 38
   * - ``eco-bist-reset``
     - ``tck`` running, ``tck`` stopped
     - 41 (43 by the 1.2 table)
     - 51

``make eco-checks`` ran all five checks on the patched RTL one after the
other in 170 s and passed.

Not checked
-----------

The ``trst_n`` sweeps judge only the value that SCRATCH ends with, not that
the node has performed or dropped the access within 4 ``ring_clk`` cycles
of the reset. The outcome comparisons of the access after ``ring_rst_n``
have not been seen to fail: the fault planted for them was caught only by
the RTL's own assertion. A ring frame and a lane pair right after their
resets were checked only at the rated clocks, in the sign-off bench. The
BIST capture at the first ``tck`` edge after ``rst_n`` asserts is not
judged. The phases per ``ring_clk`` cycle were drawn from one seed, and
``eco-update-edge`` and ``eco-tap-ratios`` were run again only on release
1.2 in this pass. The unit testbench of the TAP was not run on the patched
RTL.

The update edge check allows Test-Logic-Reset by ``tms`` to clear at any
falling edge in that state and requires it by the one after the fifth
rising edge with ``tms`` high. Read strictly, the TAP ECO says that it takes
effect only at that edge, and release 1.2 clears at the first falling edge
in Test-Logic-Reset, which a strict check reported twice in the same run.
The TAP reset sweeps take that first falling edge as the moment of the
reset, and no request rose at it.
