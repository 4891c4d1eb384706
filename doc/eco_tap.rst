TAP ECO
=======

Release 1.2 changes the TAP of release 1.1 by a functional ECO on its
routed database. The outline, the pins, the clocks' rated frequencies and
the targets stay as they are. Two faults of release 1.1 are fixed:

* The instruction register and the data registers' update stages load at
  the rising edge of ``tck`` that leaves Update-IR or Update-DR, half a
  period after the falling edge that IEEE 1149.1 (the state diagram of the
  TAP controller and the update stages of the instruction and test data
  registers) gives.
* The interface bounds ``tck`` from below (3/8 of ``ring_clk``) and
  ``ring_clk`` (at most 7 ``clk`` periods), because each reset's minimum
  pulse is stated in its own clock's cycles only. A tester runs ``tck`` at
  a few MHz and may stop it in a stable state, and the chip asserts
  ``ring_rst_n`` whether ``tck`` runs or not.

Release 1.2 kept release 1.1's design in ``rtl/``, ``tb/``, ``design.json``
and the flow, and made the change as patches that make applied to a copy,
with layout steps that started from release 1.1's routed database. From
release 2.0 the patched RTL and testbench are ``rtl/`` and ``tb/``, the
ECO's steps are gone, and the ECO's checks are the TAP checks in
``tests/tap``. This page keeps the change's plan as it was made. Build
release 1.2 from its own commit to see the ECO steps it names.

Update stages
-------------

Every update stage is a register clocked on the falling edge of ``tck``:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads on the falling edge in
     - Cleared on the falling edge in
   * - ``ir_q``, ``test_mode_q``
     - Update-IR
     - Test-Logic-Reset
   * - ``mbist_request_q``
     - Update-DR with MBIST selected (bit 0); Update-IR with an
       instruction other than MBIST (cleared)
     - Test-Logic-Reset
   * - ``command_*_q`` (RING command)
     - Update-DR with RING selected
     - none (``trst_n`` only)
   * - ``ring_write_q``, ``ring_address_q``, ``ring_wdata_q``,
       ``ring_request_q`` (command and request to the node)
     - Update-DR with RING selected, when the previous access has
       finished; otherwise the first falling edge at which the TAP sees it
       finished
     - none; the request falls when the acknowledge is seen

``trst_n`` clears all of them asynchronously, as before. Test-Logic-Reset
by ``tms`` takes effect at the falling edge after the fifth rising edge with
``tms`` high, so five rising edges and that falling edge are needed. The controller,
the instruction and data shift registers, ``tdo`` and ``tdo_en`` stay on the
rising edge. Each update stage is read on the rising edge (select lines,
Capture-DR) or by another clock (``test_mode``, the BIST request, the ring
command), so the change adds half-period paths inside ``tck`` in both
directions. They are timed as they are, with no exception, in every mode at
both corners.

Handshakes and resets
---------------------

The TAP exchanges two things with the rest of the block: each RING access
with the ring node (request from the TAP, acknowledge from the node, the
command and the result held by their senders), and the BIST result from
the core (done, with the pass bits held by the core). In release 1.1 a
reset of the node or the core dropped its acknowledge or done, while the
TAP's two-flop synchronizer could still hold the old value for as long as
``tck`` stood still. The node or the core could then perform or start again
and change the held data while the TAP took it. Release 1.2 fixes this at
the synchronizers:

* The node's reset (``ring_core_rst_n``, the synchronized ``ring_rst_n``)
  clears the TAP's acknowledge synchronizer asynchronously, and the core's
  reset (``core_rst_n``) clears the TAP's BIST status synchronizer and the
  done register behind it. A dropped acknowledge or done can then never be
  seen after the reset, and nothing is counted in ``tck`` edges. Both
  synchronizers release from reset with their input low.
* A register that an asynchronous clear can catch between two states may
  only make a one-bit decision. The acknowledge stage that the node's reset
  clears is read by ``ring_request_q`` alone. The issue of a RING access,
  which loads the request and 23 command registers, waits on one further
  stage (``ring_ack_seen_q``) that changes only on ``tck`` edges, so a reset
  can delay an issue by a cycle but never split it. On the BIST side the
  pass bits are shown only while the done register that the core reset
  clears is 1, so pass bits that a reset catches half taken are never
  shown. The MBIST register captured at the first rising edge of ``tck``
  after ``rst_n`` asserts is the one exception and is undefined.
* The TAP no longer copies the node's result. The access is done when the
  request has fallen after the access was issued (one register,
  ``ring_request_q``, decides). Capture-DR loads done, the node's error bit
  and read data while done is 1, and 0 for both while it is 0. The node
  holds its result from its acknowledge until the next request, and the
  TAP raises the next request only after Update-DR has cleared done, so
  the result is stable whenever Capture-DR can show it.
* Test-Logic-Reset no longer withdraws a pending request. It forgets the
  access (done reads 0 and a waiting command is dropped), and the
  handshake finishes with the node. A request is thus only withdrawn by
  ``trst_n``, whose minimum pulse covers the node's synchronizer.
* In test mode the node's registers hold scan data, so the TAP does not
  take the node's acknowledge while ``test_mode`` is 1. An access that is
  pending when SCAN is loaded is performed after test mode ends, which
  resets the node.

The core and the ring node keep their handshake as in release 1.1. Both
clocks run in every use of the block, so the minimum pulses of ``rst_n`` and
``ring_rst_n`` are stated in both clocks' cycles: long enough for the other
side's synchronizer to see the dropped request or acknowledge before the
reset ends.

.. list-table:: Minimum reset pulses, release 1.2
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Handshakes that it clears
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``ring_clk`` cycles
     - exchange with the ring node (``ring_clk``); BIST result to the TAP
       (by the TAP's synchronizer reset, no ``tck`` edge needed)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
     - exchange with the core (``clk``); TAP access (by the TAP's
       synchronizer reset, no ``tck`` edge needed)
   * - ``trst_n``
     - 4 ``ring_clk`` cycles
     - TAP access to the node (``ring_clk``); the TAP itself needs no
       ``tck`` edge

No clock has a lower bound: ``tck`` runs at any rate up to 20 MHz and may
stop for any time, ``ring_clk`` at any rate up to 25 MHz and ``clk`` at any
rate up to 115 MHz. The bounds of the exchange between the ring node and
the core are therefore stated in both clocks. One exchange takes at most 3
cycles of each clock for the request, the same for the acknowledge and the
same for their fall, and the node starts the next one in the ``ring_clk``
cycle after it sees the acknowledge low. So the node refreshes STATUS and
the counters at least once in every 16 ``ring_clk`` cycles plus 8 ``clk``
cycles, a read returns a copy at most that old, and a write to CONTROL or
IDLE_LIMIT reaches the core within 16 ``ring_clk`` cycles plus 8 ``clk``
cycles. Release 1.1 gave 16 ``ring_clk`` cycles, with ``clk`` at least 7
times faster.

Outcomes of a reset during a transfer, release 1.2:

.. list-table::
   :header-rows: 1

   * - Reset
     - Transfer
     - Outcome
   * - ``rst_n``
     - counters and STATUS to the node
     - as release 1.1
   * - ``ring_rst_n``
     - CONTROL and IDLE_LIMIT to the core
     - as release 1.1
   * - ``ring_rst_n``
     - TAP access
     - If the TAP took the acknowledge before the reset, the access is
       done with the result of the access performed before the reset (a
       written register then holds its reset value). Otherwise the node
       performs the access after it leaves reset and the TAP reports done
       with that result. Until then Capture-DR shows done = 0. A command
       that waits for the previous access is issued and performed after
       the reset.
   * - ``trst_n``, or Test-Logic-Reset by ``tms``
     - TAP access
     - The RING data register reads done = 0. By ``tms``, the node
       performs the issued access, and a command that was still waiting
       is dropped. By ``trst_n``, the node performs the issued access or
       not, within 4 ``ring_clk`` cycles. No other access is performed.
   * - ``rst_n``
     - BIST result to the TAP
     - Capture-DR of the MBIST register shows done = 1 with the pass bits
       of the last run until the reset asserts, and done = 0 with pass = 0
       at the second rising edge of ``tck`` after it asserts and later,
       until a run ends again. A BIST request that is still set starts a
       new run when the core leaves reset. A Capture-DR at the first
       rising edge of ``tck`` after ``rst_n`` asserts is undefined, because
       the reset can catch the done register between two states there.

Where two Update-DR commands meet: a RING command that finds the previous
access still in progress waits, and a later Update-DR replaces a waiting
command, so only the last one is issued. An Update-DR in the falling edge
at which the previous access finishes is issued at once, and a command that
was waiting is dropped.

Access bound
------------

A RING access is issued at the falling edge in Update-DR when the previous
access has finished, and otherwise waits. Capture-DR shows it done when
the rising edge that leaves Capture-DR comes more than 3 ``tck`` cycles plus
3 ``ring_clk`` cycles after the falling edge that issued it. The previous
access has finished, and the next one is issued at its Update-DR, once 3
``tck`` cycles plus 3 ``ring_clk`` cycles have passed since the Capture-DR
that showed the previous one done. Both hold at every ratio of the clocks,
for an access that no ring frame delays (a frame access goes first and adds
one ``ring_clk`` cycle). After Test-Logic-Reset the access that it forgot
may still be in progress, for at most 6 ``tck`` cycles plus 6 ``ring_clk``
cycles after Test-Logic-Reset was entered, and a command whose Update-DR
comes in that time waits for it. Release 1.1 stated only the first and, with a
24-bit scan between the two, missed it when ``ring_clk`` was slower than
about 8 ``tck`` periods.

Test plan
---------

The patched testbench (``eco/tb.patch`` and new files under ``tests/eco``)
adds the checks below. Each runs first on release 1.1's RTL and must fail
there, by that release's rules or else by the table above, or on a fault
planted in a copy of the patched RTL:

* a check that ``test_mode``, the BIST request and the ring command change
  only at the falling edge of ``tck`` in Update-IR or Update-DR (or in
  Test-Logic-Reset, to clear);
* a sweep of ``ring_rst_n`` at its minimum pulse across every ``ring_clk``
  cycle of a TAP ring access, with ``tck`` at 1 MHz and with ``tck`` stopped
  across the reset, a sweep of ``rst_n`` across every ``ring_clk`` cycle of
  a core-to-node exchange with ``ring_clk`` at 1 MHz and the ``clk`` phase
  drawn at random, and a sweep of ``ring_rst_n`` across every ``ring_clk``
  cycle of a node-to-core exchange with ``clk`` at 1 MHz, each outcome
  checked against the table above;
* ``trst_n`` at its minimum pulse and Test-Logic-Reset by ``tms`` across a
  TAP access, alone and with a command waiting, and an access in the first
  cycle after each reset;
* ``rst_n`` across a BIST result that the TAP has not yet taken, with
  ``tck`` at 1 MHz and with ``tck`` stopped;
* the access bound at ``tck`` of 1 and 20 MHz against ``ring_clk`` of 1 and
  25 MHz, with ``clk`` at 115 MHz and random phases.

The old update edge and the old handshake are planted as sign-off faults
of the ECO's configuration and must be caught. A zero-delay simulation
cannot show a register caught between two states by an asynchronous clear,
so the one-bit rule above rests on the RTL's structure, which the crossing
check of sign-off and the equivalence proof of the final netlist hold.

Layout
------

The ECO starts from release 1.1's routed database, built by the unchanged
flow. It synthesizes the patched copy and copies into the database the
fan-in cones of the TAP registers that changed, keeping the register
instances and their output nets, so that every load of ``test_mode``, the
BIST request and the ring command keeps its wiring. Release 1.1's TAP has
478 cells. By estimate the ECO re-clocks about 55 TAP registers onto a new
inverted ``tck`` net with its own small tree, removes the 18 registers of
the copied result, adds two registers and three gates for the resets and
the test-mode gate, and replaces the
Capture-DR and issue logic, about 150 to 250 cells in all. New cells are
placed in the TAP's region with every other cell locked. The falling-edge
registers get a tree of their own behind one inverter on the ``tck`` tree,
balanced to the ``tck`` tree's other sinks within the specification's
0.6 ns of skew. The ``clk`` and ``ring_clk`` trees are not touched. Only nets whose pins changed are
rerouted, then timing, antennas and loads are repaired, the fill is
restored and the GDS and views are written. The pins, the outline, the
power grid and the scan chains (the TAP is not on them) stay as release
1.1 has them.
