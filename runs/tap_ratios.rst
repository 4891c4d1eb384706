TAP access latency across clock ratios
======================================

Section TAP of the interface bounds a ring access made through the TAP:
Capture-DR shows it done when its edge comes more than 3 ``tck`` cycles
plus 3 ``ring_clk`` cycles after the edge that leaves Update-DR. The
``tap`` run checked this only at the rated clocks (``tck`` 50 ns,
``ring_clk`` 40 ns), and the interface gave each clock only its rated
frequency, so the ratios at which the bound had to hold were not defined.

Clock ranges
------------

The rated frequencies are the highest, since timing is closed at them. The
lowest were read from the RTL and are now in the clocks table of the
interface. Each comes from a reset at a handshake between clocks. The
receiving side can still see the request or acknowledge for two of its own
edges after the sender's reset drops it, and for a third where its
synchronizer resolves late, as the crossing assertions in the RTL assume.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slowest
     - Cause
   * - ``ring_clk``
     - period at most 7 ``clk`` periods (60.864 ns at 115 MHz)
     - After a 4-cycle ``rst_n``, ``dsb_ring_core_side`` makes its next
       exchange at the 18th ``clk`` edge after the pin rises, 21 cycles
       after it falls, and the node may copy the held counters up to its
       third ``ring_clk`` edge after the fall.
   * - ``tck``
     - period at most 8/3 ``ring_clk`` periods (106.666 ns at 25 MHz
       ``ring_clk``, 162.304 ns at 60.864 ns)
     - After a 4-cycle ``ring_rst_n``, ``dsb_ring_node`` answers a pending
       TAP request again at the fifth ``ring_clk`` edge after the pin
       rises, more than 8 cycles after it falls, and the TAP may take the
       old result up to its third ``tck`` edge after the fall.

The crossings between ``tck`` and ``clk`` carry only the BIST request and
result, and allow a far slower ``tck``: the TAP needs to see done low
during a run of 5,120 ``clk`` cycles.

Within these ranges the ``ring_clk`` period is at most 1.22 ``tck``
periods. The bound needs that ratio to stay below about 8.3. Above it, the
handshake of the previous access can still be on its way back to rest at
the next Update-DR, which then waits in the command registers and issues
the access later. This was read from the RTL and not simulated, because
no legal ratio comes near it.

Check
-----

The ``tap`` run keeps its sweep at the rated clocks and then repeats the
check at five ratios, in ``tb/dsb_tap_ratios.svh``. Each clock takes its
new period at its next half period, so neither makes a short pulse and no
reset is applied between ratios. The slowest periods are computed in the
testbench from ``clk``'s period by the rules above, rounded down to an even
count of picoseconds.

At each ratio 24 accesses are loaded by full 24-bit scans, and each result
is captured in the scan that loads the next command. The commands are
drawn at random from reads of SCRATCH, ID and CONTROL, a read of the
unknown address 0x3F, and writes to SCRATCH and to the read-only ID, with
the outcome of each taken from section Register ring. The spacing from the
update edge to the capture edge steps through four values, from two
``tck`` cycles below the first spacing beyond the bound (3 at the least)
to one cycle beyond it. While each scan shifts, ``ring_clk`` is delayed by
a random amount below one period, so its phase at the next update edge is
random. The testbench times the update edge, the next ``ring_clk`` edge and
the capture edge, fails the ratio if any capture later than the bound
lacks done or the right result, fails on a wrong result with done shown
earlier, and reports how often done was shown at or before the bound.

Results
-------

Both simulators printed the same lines (the testbench's random numbers are
its own). No ratio breaks the bound, so nothing was added to the open
testbench misses. The sign-off run below passed its ``tap`` run with them.

.. code-block:: text

   signoff run signoff/yardarm_dsb.toml --only lock,design,bench,coverage -j 3 --out build/signoff/bench
   N/A   lock         (no locked limits to compare in that checkout)
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  coverage     3 of 3 items passed, 513 s
     lines     98.637 % (at least 90), 2027 of 2055 covered
     branches  98.022 % (at least 90), 892 of 910 covered
   SIGNOFF PARTIAL yardarm_dsb (not signed off): 3 passed; not applicable: lock

That run took 8 min 34 s on a loaded machine, most of it building
Verilator's models. Its eleven bench runs took 30.8 s together.

.. list-table:: ``tap`` run, 24 accesses per ratio, 12 of them beyond the bound
   :header-rows: 1

   * - ``tck`` (ns)
     - ``ring_clk`` (ns)
     - Bound (ns)
     - Spacings (``tck`` cycles)
     - ``ring_clk`` phase (ns)
     - Done beyond the bound
     - Done at or before it
     - Latest without done (ns)
   * - 50.000
     - 40.000
     - 270.000
     - 4 to 7
     - 0.80 to 38.85
     - 12 of 12
     - 2 of 12
     - 250.000
   * - 50.000
     - 50.000
     - 300.000
     - 5 to 8
     - 0.72 to 49.88
     - 12 of 12
     - 6 of 12
     - 250.000
   * - 50.000
     - 60.864
     - 332.592
     - 5 to 8
     - 0.85 to 60.02
     - 12 of 12
     - 3 of 12
     - 300.000
   * - 106.666
     - 40.000
     - 439.998
     - 3 to 6
     - 0.56 to 35.54
     - 12 of 12
     - 6 of 12
     - 319.998
   * - 162.304
     - 60.864
     - 669.504
     - 3 to 6
     - 2.81 to 58.79
     - 12 of 12
     - 4 of 12
     - 649.216

The bound is exact where the worst case, one ``tck`` cycle after the
latest capture without done, is the first spacing beyond it: at the rated
clocks (300 ns against 270 ns) and with ``tck`` faster than ``ring_clk``
(350 ns against 332.592 ns). With equal clocks the worst case of 300 ns
equals the bound only when the ``ring_clk`` edge meets the update edge, so
the bound is one cycle loose for every other phase.

The check was seen to fail with mutant 111 (``!tap_reset`` held at 0 in
``ring_issue_update`` of ``dsb_tap``, which issues each access one ``tck``
cycle late) planted in a scratch copy of the RTL outside the repository,
run in the four-state simulator. It failed at four of the five ratios. With
equal clocks the late issue still meets the bound, since the bound is one
cycle loose there:

.. code-block:: text

   MISS tap latency: done = 0 at Capture-DR 6 tck cycles after Update-DR in 40 of 80 phases, first with ring_clk rising 30.30 ns after the update edge
   MISS tap ratios: tck 50.000 ns, ring_clk 40.000 ns: done = 0 or a wrong result in 3 of 12 Capture-DR edges beyond the bound of 270.000 ns, first 0x040000, expected 0x840000, at 300.000 ns with ring_clk rising 37.01 ns after the update edge
   MISS tap ratios: tck 50.000 ns, ring_clk 60.864 ns: done = 0 or a wrong result in 2 of 12 Capture-DR edges beyond the bound of 332.592 ns, first 0x3f0000, expected 0xff0000, at 350.000 ns with ring_clk rising 19.71 ns after the update edge
   MISS tap ratios: tck 106.666 ns, ring_clk 40.000 ns: done = 0 or a wrong result in 1 of 12 Capture-DR edges beyond the bound of 439.998 ns, first 0x3f0000, expected 0xff0000, at 533.330 ns with ring_clk rising 14.87 ns after the update edge
   MISS tap ratios: tck 162.304 ns, ring_clk 60.864 ns: done = 0 or a wrong result in 3 of 12 Capture-DR edges beyond the bound of 669.504 ns, first 0x040000, expected 0x84a54e, at 811.520 ns with ring_clk rising 24.07 ns after the update edge
   run tap failed with 5 misses

Run time
--------

The added ratios take 332 us of simulated time, which doubles the ``tap``
run in the four-state simulator. Times are wall-clock on a shared machine.

.. list-table::
   :header-rows: 1

   * - ``tap`` run
     - Before
     - After
   * - Verilator, in the sign-off bench
     - 1.37 s
     - 1.80 s
   * - four-state simulator, ``make sim-tap``
     - 16.6 to 17.0 s
     - 30.6 to 34.2 s

A first version built the ratio table from an assignment pattern with
function calls in it. The four-state simulator ran it, but in Verilator
the ``tap`` run stopped at the third ratio with ``DIDNOTCONVERGE: Inactive
region did not converge``, which Verilator reports for a loop of zero
delays. The table is now filled one element at a time and the run passes
in Verilator, and the testbench refuses a period shorter than the rated
one. The cause inside Verilator was not traced further.

Not checked
-----------

The gate-level runs, the mutant check and the four-state simulator's other
runs were not repeated. Only the ``tap`` run changed. The two lower limits
of the clocks table rest on reading the RTL and its crossing assertions.
No reset sweep was run at the slowest clocks, and no run measures a TAP
access that meets a ring frame served by the node, which the bound leaves
out.
