TAP ECO checks on releases 1.1 and 1.2
======================================

The TAP ECO of release 1.2 moves the update stages to the falling edge of
``tck``, clears the TAP's synchronizers with the node and core resets,
states every reset pulse in both clocks and drops the lower clock bounds
(TAP ECO, sections Update stages, Handshakes and resets, Access bound).
The ECO bench in ``tests/eco`` checks these three points. Each check was
run first on the RTL of release 1.1 (``ECO_RTL=frozen``), judged by the
rules that release states, and then on the patched RTL
(``ECO_RTL=patched``) by the rules of release 1.2. All runs used seed 1,
``clk`` at 115 MHz and the simulator's Verilator form, which goes on past a
failed RTL assertion and counts it.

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
     - not finished
     - not finished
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

``rst_n`` was swept across the exchange between the core and the node with
``ring_clk`` at 1 MHz and the pulse at its minimum (4 ``clk`` cycles on
release 1.1, 4 ``ring_clk`` cycles on release 1.2). Each case writes a new
IDLE_LIMIT, waits for the core to take it on the ``cfg_idle_limit`` net,
pulses ``rst_n`` a number of ``clk`` cycles later, reads HEADER_ERRORS
across the reset and checks that the core works with IDLE_LIMIT again
within 16 ``ring_clk`` cycles and that HEADER_ERRORS and STATUS are
current. The sweep over 7 ``ring_clk`` cycles (805 offsets) did not
finish within the 900 s limit of the make target on either release, so it
failed on both without a verdict. A run over 3 ``ring_clk`` cycles (345
offsets, ``+window=345``) printed no line after its start in 8 minutes on
either release and was stopped. The cause, a slow case or a wait that does
not end, was not found.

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
loaded by other work. The sign-off command's own Verilator build was not
run, so the 40 s limit was not measured. The patched ``tap`` run on release
1.1 failed as it should:

.. code-block:: text

   MISS ring_out byte between frames: expected 0xf0, got 0x00
   MISS tap latency: done = 0 at Capture-DR 5 tck cycles after Update-DR in 40 of 80 phases, first with ring_clk rising 26.80 ns after the update edge

The BIST capture at the first ``tck`` edge after ``rst_n`` falls is not
judged, since the TAP ECO calls it undefined.

The first line comes from the ring checker, which now takes the node as
reset at the falling edge in Update-IR when SCAN is left, half a period
before release 1.1 drops test mode. The patched ``reset_sweep`` run on
release 1.1 stopped at its first failed assertion ``ring_result_held``.

Not checked
-----------

The sign-off of the ECO's configuration was not run. The sweep of ``rst_n``
across the core exchange has no verdict. The TAP ECO's test plan also asks
for ``trst_n`` and Test-Logic-Reset by ``tms`` across an access with a
command waiting, and an access in the first cycle after each reset, which
no check covers yet. The unit testbench of the TAP was not run on the
patched RTL. The checks ran with one seed only.

The update edge check allows Test-Logic-Reset by ``tms`` to clear at any
falling edge in that state and requires it by the one after the fifth
rising edge with ``tms`` high. Read strictly, the TAP ECO says that it takes
effect only at that edge, and release 1.2 clears at the first falling edge
in Test-Logic-Reset, which a strict check reported twice in the same run.
