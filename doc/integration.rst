Integration notes
=================

Yardarm-DSB is delivered as one hard block, ``yardarm_dsb``, to be placed
between the read channel (north) and the host buffer manager (south). This
page tells you what the chip must provide and what the hand-off contains.
The ports and registers are in :doc:`interface`.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Core clock ``clk``
     - up to 140 MHz in functional and BIST use (release 2.0; 115 MHz up
       to release 1.2); the scan tester's 25 MHz clock in shift, in phase
       with ``ring_clk``
   * - Ring clock ``ring_clk``
     - up to 25 MHz, asynchronous to ``clk`` outside scan, with no lower
       bound from release 1.2 on (release 1.1: never slower than 16.4 MHz)
   * - ``tck``
     - up to 20 MHz, and may stop, from release 1.2 on (release 1.1:
       never slower than 3/8 of ``ring_clk``); the chip's TAP path retimes ``tdo`` and ``tdo_en`` on
       the falling edge of ``tck``, as IEEE 1149.1 requires at the pin
   * - Input drive and output load
     - every input driven like ``sg13g2_buf_4``, every output loaded with
       at most 20 fF
   * - Port budgets
     - track lanes 3.5 ns input delay, stream 3.9 ns input and output
       delay, ring ports 20 ns, TAP ports 25 ns, scan ports 40% of the
       shift period, all counted from the mean clock arrival at the
       block's port registers
   * - Power
     - VDD and VSS, each fed through five TopMetal2 taps at 10, 30, 50, 70
       and 90% of the block's width, VDD on the strap just north of the
       horizontal centre line and VSS on the strap just south of it
   * - Lane deskew
     - codeword-pair starts of the sixteen lanes within 64 ``clk`` cycles
       of each other

Pins
----

Track lanes sit on the north long edge and the stream on the south long
edge, both in the centre third. Clocks, resets, the TAP, the scan ports and
the ring inputs sit on the west short edge, and the ring outputs on the east
short edge. Signals use Metal1 to Metal5, and the block's own power grid
uses Metal5, TopMetal1 and TopMetal2, so the chip runs no wire over the
block other than its supply connections at the taps.

Hand-off
--------

``make handoff`` builds the hand-off from a clean checkout into
``build/handoff``. It first runs ``make check-views`` and
``make check-abstract``, and stops if either fails.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``yardarm_dsb.gds``
     - the routed layout with the kit's cell and SRAM layouts merged in,
       top cell ``yardarm_dsb``, with no metal fill: the kit's density
       rules apply after the chip's fill
     - ``make gds``
   * - ``yardarm_dsb.lef``
     - the abstract
     - ``make views``
   * - ``yardarm_dsb_MODE_CORNER.lib``
     - a timing model for each mode (``func``, ``shift``, ``bist``) at the
       slow, typical and fast corners, nine in all
     - ``make views``
   * - ``yardarm_dsb.v``
     - the final netlist, without fill cells
     - ``make finish``
   * - ``yardarm_dsb.spef``
     - the parasitics of the final layout
     - ``make finish``
   * - ``yardarm_dsb.def``
     - the final layout as DEF
     - ``make finish``
   * - ``yardarm_dsb_MODE.sdc``
     - the block's constraints in each mode, as the last layout step read
       them
     - ``make finish``
   * - ``yardarm_dsb_chains.txt``
     - the scan chain definition
     - ``make place``
   * - ``program/*.stil``
     - the test program
     - the targets listed in ``HANDOFF_PROGRAM``
   * - ``MANIFEST``
     - one line a file: name, bytes, sha256, the commit
       (``git describe --always --dirty``), the make target and the time
       that target built the file
     - ``make handoff``

The flow rebuilds a stage whenever the content of its inputs changes, so
every file in a hand-off belongs to the commit that the manifest names.
A commit that ends in ``-dirty`` had uncommitted changes, and its hand-off
should not be used.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The block measures 5685.12 by 1421.28 um. Every signal pin is a
0.2 by 0.72 um shape at the block's edge, on Metal2 at the north and south
edges and on Metal3 at the west and east edges, in the same place in the LEF, the DEF and
the GDS. Metal1 to Metal5 are obstructed over the whole block.

VDD and VSS are pins with ``USE POWER`` and ``USE GROUND``. Their
TopMetal2 shapes are the block's horizontal rails, 6 um wide, and their
TopMetal1 shapes are its vertical straps, 4 um wide at a pitch of 30 um.
TopMetal1 and TopMetal2 carry no obstruction, so every tap point can be
reached. Connect the chip's grid at the five taps of each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - y (um)
     - x (um)
   * - VDD
     - TopMetal2
     - 716.14
     - 568.51, 1705.54, 2842.56, 3979.58, 5116.61
   * - VSS
     - TopMetal2
     - 705.14
     - 568.51, 1705.54, 2842.56, 3979.58, 5116.61

The block's static IR drop was signed off with these ten points as its
only sources, so a chip that feeds the block elsewhere must judge the drop
again.

Timing models
~~~~~~~~~~~~~

Each model is the cell ``yardarm_dsb`` in the library
``yardarm_dsb_MODE_CORNER``. Use the ``func`` model for functional timing,
``shift`` for scan shift (``clk`` and ``ring_clk`` from one tester clock,
in phase) and ``bist`` for a memory BIST run. The corners are those of the
kit's cells:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM view
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each model was written in a session with only its own corner loaded,
from the mode's constraints without their ``set_driving_cell`` lines, so
the chip's own drivers and loads set the input slews and output delays.
The arcs hold the block's clock tree latency as clock tree path arcs on
``clk``, ``ring_clk`` and ``tck``. Time the model with propagated clocks,
because with ideal clocks that latency is taken off every arc. The setup
and hold arcs already hold the block's 5% on-chip variation. The delay arcs
hold none, so the chip's own 5% cell derate gives the same timing as the
flat block. No clock uncertainty is included.

Netlist, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For flat timing of the chip, read ``yardarm_dsb.v`` as the block's
instance and ``yardarm_dsb.spef`` with ``read_spef -path INSTANCE``. The
SDC files are the block's own. Their port budgets count from the mean
clock arrival at the block's port registers, and every port is driven by
``sg13g2_buf_4``, so they serve to time the block alone and are not chip
constraints. They set ``clk`` at 7.142 ns. The block's own constraints in
``constraints/`` take the period from the environment variable
``CORE_PERIOD_NS`` (7.142 ns when it is unset), which the 115 MHz
sign-off sets to 8.695 ns. The timing models hold no period, so the same
models serve both grades.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

``yardarm_dsb_chains.txt`` holds sixteen chains. Each starts with a line
``chain N scan_in[N] scan_out[N] LENGTH``, followed by one element a line
in shift order from ``scan_in`` to ``scan_out``: a flop as its instance
name and clock, or a lockup latch as ``lockup``, its instance name and the
clock of the flop before it.

Checks of the views
-------------------

``make check-views`` reads each model into a wrapper and compares it with
flat timing of the final netlist and SPEF in the same mode and corner,
each side in a session of its own with one corner loaded. Both sides take
every port with zero external delay against propagated clocks, with the
mode's derates and no uncertainty. The check compares setup and hold at
every lane, ring, TAP and scan input and ``axis_tready``, and the longest
and shortest clock-to-output delays at every stream, ring, TAP and scan
output. Each value must agree within 2% or 10 ps. The table of port, arc,
model and flat values is written to
``build/flow/reports/view_check_MODE_CORNER.txt``. Arcs from a port to
registers of another clock domain are not compared, because both sides
cut them as asynchronous.

``make check-abstract`` compares the LEF with the final DEF: the size, the
pin names, directions, layers and shapes, the supply pins and their use,
the ten taps from ``build/flow/power_sources.toml`` on TopMetal2 shapes of
their own rail, obstructions over the whole block on Metal1 to Metal5, and
no TopMetal1 or TopMetal2 obstruction within 3 um of a tap.

``make check-views-faults`` and ``make check-abstract-faults`` show that
each check fails on a bad input. The first sets a model with every table
value 3% long, the shift model and the fast model against the flat block
in the functional mode at the slow corner. The second runs the abstract
check on seven faulty copies of the LEF (a moved pin, a pin on another
layer, a missing pin, VSS as a signal, a tap rail removed, Metal3 left
open, TopMetal2 obstructed).

The results on the layout of release 1.1 (run ``release1.1``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-views``, nine models
     - 586 arcs compared in ``func`` and ``bist``, 596 in ``shift``; all
       pass, the largest difference 5.1 ps (slow), 3.2 ps (typ) and
       2.1 ps (fast), each at a ``scan_out`` clock-to-output delay
   * - ``check-views-faults``
     - all three faults found
   * - ``check-abstract``
     - pass
   * - ``check-abstract-faults``
     - all seven faults found

Known limits
------------

* One SPEF. The hand-off SPEF and every timing model rest on one
  extraction with the kit's nominal rules. Sign-off times the slow corner
  with maximum and the fast corner with minimum parasitics, about 11% from
  nominal. Wire delays in the slow models can therefore be short, and in
  the fast models long, against sign-off. This difference was not
  measured, so keep margin on wire-heavy port paths at both corners.
* The SRAM's fast view is at -55 C, not at the cells' -40 C. Fast-corner
  figures that involve the SRAMs are estimates.
* The SRAM's Liberty gives ``A_DOUT`` a ``max_capacitance`` of
  ``6.4e-14`` in a library whose capacitance unit is 1 pF. The intended
  limit is 64 fF. Read as written, every one of the 1,024 ``A_DOUT`` pins
  breaks it (the final layout's report lists all of them, each with a load
  near 0.01 pF). Judge those pins against 64 fF instead.
* The models leave out path exceptions with ``-through`` or ``-to``,
  which the layout tool reports when it writes them. In this block such
  exceptions lie only between its own clock domains, so they touch only
  the arcs from a port to a register of another clock. Those arcs are
  not checked against the flat block and may be too tight.

Test program
------------

The test program for the chip's tester is described in
:doc:`Test program <test_program>`. Its STIL files are written into
``build/handoff/program`` by the targets that ``HANDOFF_PROGRAM`` lists in
the Makefile. The TAP instructions, the MBIST register and test mode are
specified in :doc:`interface` (sections TAP, Memory BIST and Scan and test
mode).

Releases
--------

A release is one commit. You build its hand-off from a clean checkout of
that commit. From release 2.0 on, ``make signoff SIGNOFF_FLAGS=--release``
builds the layout and signs it off at 140 MHz and at 115 MHz, followed by
``make handoff``. Release 1.2 was built as an ECO on release 1.1's layout
(its own commit's ``make signoff`` and ``make eco-handoff``). The flow
gives the same layout from the same files, so the hand-off matches the
one recorded for the release, file for file, apart from the GDS time
stamp.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
   * - 2.2
     - ``4f0f806``
     - ``runs/release22.rst``
   * - 2.1
     - ``ebfad06``
     - ``runs/release21.rst``
   * - 2.0
     - ``03d1a93``
     - ``runs/release20.rst``
   * - 1.2
     - ``9ec1c10``
     - ``runs/release12.rst``
   * - 1.1
     - ``7d2a15b``
     - ``runs/release11.rst``
   * - 1.0
     - ``1474d6c``
     - ``runs/release.rst``

``make compare-release RELEASE_BASE=FOLDER`` compares the hand-off in
``build/handoff`` with an earlier one: the abstract's size, pins, shapes
and obstructions, every table of the nine timing models, the scan chains
and the test program files. It prints a summary and writes every timing
table that moved into ``build/flow/reports/compare_release.txt``. The
figures below come from that comparison of release 1.1 with a hand-off
of release 1.0 built from its own checkout, whose files matched the
release 1.0 manifest apart from the GDS time stamp.

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1 with two ways of losing data mended. The
ports, registers, modes and test logic are release 2.1's, and the block
was laid out again from synthesis in release 2.1's outline, with its pins,
macro places, power grid and taps. The flow is release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Where
     - Why
   * - A header granted in the cycle of its lane's next ``lane_start``,
       or accepted in the cycle of that ``lane_start``, has its row
       released
     - ``rtl/dsb_lane_rx.sv``
     - The row stayed claimed, so a later copy was counted as a duplicate
       and the row never landed (``make race-checks``)
   * - The streamer holds a start that comes before it is idle, and only
       a packet that ends while streaming reports its end to the
       sequencer
     - ``rtl/dsb_streamer.sv``
     - With a BIST request cleared while the host held ``axis_tready``
       low, the next packet was lost and its half freed by the cut
       packet's closing beat (``make race-checks``)

The interface's Releases section gives what is seen at the ports.

Abstract
^^^^^^^^

The LEF is identical to release 2.1's: size, 304 signal pins and the two
supply pins with their shapes, and the obstructions on Metal1 to Metal5.

Timing models
^^^^^^^^^^^^^

In each of the nine models about 1,230 to 1,410 of some 1,660 tables
moved by more than 2% and 10 ps, because every cell and wire of the block
is new. ``runs/release22_compare.txt`` (from ``make compare-release``)
gives, for each model, each class of arc with how many tables moved and by
how much. At the slow corner in ``func`` at 0.1 ns slews and 20 fF, the
lane and stream port arcs moved by up to 0.66 ns, the ring, scan and TAP
port arcs by up to 2.5 ns (``ring_in_data`` setup, within its port
budget), and the ``clk`` tree latency by up to 0.05 ns. Chain 2 now
starts at a ``clk`` flop where release 2.1 had a ``ring_clk`` flop, so
``scan_in[2]`` is timed against ``clk``, and chains 0, 1 and 3 still
start at ``ring_clk`` flops. Every port arc stays within the port budgets
that both sign-offs judge.

Scan chain definition and test program
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block has 19,021 chain flops in 16 chains of 1,188 to 1,189, against
1,187 to 1,188 in release 2.1, because the lanes and the streamer gained
registers. Every chain's order differs, and chains 0, 1 and 3 have a
lockup latch (three latches, against four in chains 0 to 3). The scan and
SRAM STIL files are written again for the new chains. The MBIST and ring
files are identical to release 2.1's.

Power and IR drop
^^^^^^^^^^^^^^^^^

At 140 MHz the C2 window gave 149.4 mW, with 0.64% (7.70 mV) on VDD and
0.61% (7.34 mV) on VSS, and at 115 MHz 122.7 mW and 0.53%, from the
release runs on the workload run at each grade's period. Release 2.1 gave
151.8 mW and 0.62%. The stream window at 140 MHz gave 84.8 mW and 0.46%.

What you must redo
^^^^^^^^^^^^^^^^^^

* Replace every hand-off file but the LEF: GDS, DEF, netlist, SPEF, SDC
  files, the nine timing models, the chain definition and the STIL files.
* Time every port of the block again with the new models, at 140 MHz or
  at 115 MHz as your grade needs.
* Take the new chain lengths, order and lockup latches into the chip's
  scan stitching and the tester's patterns.
* Run the chip's DRC and LVS again with the new GDS.

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with rows landing with their last byte. The
ports, registers, modes and test logic are release 2.0's, and the block
was laid out again from synthesis in release 2.0's outline, with its pins,
macro places, power grid and taps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Where
     - Why
   * - A row lands with its last byte, the sequencer counts the landings
       of a cycle for each half, and the last word of a landed row is
       written after the close of its half
     - ``rtl/dsb_lane_rx.sv``, ``rtl/dsb_ingest.sv``,
       ``rtl/dsb_sequencer.sv``
     - An idle or 128-cycle close refused rows whose bytes had all
       arrived, and the close on the 64th row met headers two or more
       cycles late (``make close-checks``; the interface's Releases
       section gives what is seen at the ports)
   * - A capture node moves up the tree only onto a net whose driver is
       within 250 um; chains are sized to 0.02 ns, the macros 0.02 ns
       ahead of the earliest other sink
     - ``flow/capture_clock.tcl``
     - Moves onto nets near the root loaded the west bank's trunk, and
       the ``clk`` spread of the new layout read 0.998 ns
   * - The routed ECO takes single-load rebuffer chains off recovery
       paths with less than 0.3 ns of slack
     - ``flow/eco.tcl``
     - The core reset's recovery into BIST collar 8 missed by 0.068 ns at
       sign-off

Abstract
^^^^^^^^

The LEF is identical to release 2.0's: size, 304 signal pins and the two
supply pins with their shapes, and the obstructions on Metal1 to Metal5.

Timing models
^^^^^^^^^^^^^

In each of the nine models about 1,280 of some 1,660 tables moved by more
than 2% and 10 ps, because every cell and wire of the block is new.
``runs/release21_compare.txt`` (from ``make compare-release``) gives, for
each model, each class of arc with how many tables moved and by how much.
At the slow corner in ``func`` at 0.1 ns slews and 20 fF, the lane and
stream port arcs moved by up to 0.87 ns each way, the ring and TAP port
arcs by up to 2 ns (``trst_n``, within the 25 ns that it has), the
``clk`` tree latency by up to 0.12 ns, and the ``ring_clk`` minimum period
fell by 3.7 ns, far under the 40 ns period. Every port arc stays within
the port budgets that both sign-offs judge.

Scan chain definition and test program
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block has 19,003 chain flops in 16 chains of 1,187 to 1,188, against
1,182 to 1,183 in release 2.0, because the lanes and the sequencer gained
registers. The stitching follows the new placement, so every chain's
order differs, and chains 0 to 3 now have a lockup latch (four latches,
against two in chains 12 and 14 in release 2.0). The scan and SRAM STIL
files are written again for the new chains. The MBIST and ring files are
identical to release 2.0's.

Power and IR drop
^^^^^^^^^^^^^^^^^

At 140 MHz, from the sign-off run of the 140 MHz configuration on the
workload run at 7.142 ns: the C2 window gave 151.8 mW, with 0.62%
(7.48 mV) on VDD and 0.59% (7.03 mV) on VSS, and at 115 MHz 124.7 mW and
0.51%. Release 2.0 gave 152.2 mW and 0.64%. The stream window was not
measured again.

What you must redo
^^^^^^^^^^^^^^^^^^

* Replace every hand-off file but the LEF: GDS, DEF, netlist, SPEF, SDC
  files, the nine timing models, the chain definition and the STIL files.
* Time every port of the block again with the new models, at 140 MHz or
  at 115 MHz as your grade needs.
* Take the new chain lengths, order and lockup latches into the chip's
  scan stitching and the tester's patterns.
* Supply the block's peak power at 140 MHz (above) and run the chip's
  IR-drop analysis again.
* Run the chip's DRC and LVS again with the new GDS.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the 140 MHz grade of release 1.2. The RTL, the ports, the
registers, every cycle count and the test logic are release 1.2's, and
the block was laid out again from synthesis at 7.142 ns in release 1.2's
outline, with its pins, macro places, power grid and taps. Every cell
moved, so every view but the abstract changed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Where
     - Why
   * - ``clk`` rated at 140 MHz, and the same part signed off at 115 MHz
     - ``constraints/core_period.sdc``, ``signoff/yardarm_dsb_140.toml``
     - The chip's next drive generation clocks the read path at
       140 MHz. One set of constraints serves both grades through
       ``CORE_PERIOD_NS``.
   * - Each macro has a clock node shared with its capture gate, the
       macro's ``A_CLK`` behind a delay chain, so that the capture
       registers are clocked 0.40 ns after the macro
     - ``flow/capture_clock.tcl``, ``flow/capture_offsets.tcl``,
       ``flow/capture_retune.tcl``
     - The macro's clock-to-output (6.8 ns at the slow corner with the
       late derate) leaves no room for a balanced capture at 7.142 ns.
       Release 1.1's layout missed by 0.347 ns on all 1,024 read bits
       at 140 MHz (``runs/speed140.rst``).
   * - No buffer on the macros' read nets
     - ``flow/place.tcl``
     - The slow view's ``A_DOUT`` limit is a unit slip (6.4e-14 pF for
       64 fF), and the buffer it drew cost 0.12 ns of the read.
   * - The test program's BIST file runs ``clk`` at 7.142 ns
     - ``tests/program/make_program.py``
     - At-speed memory test of the 140 MHz part. The scan, ring and SRAM
       files are written again from the new netlist.

Abstract
^^^^^^^^

The LEF is identical to release 1.2's: size, 304 signal pins and the two
supply pins with their shapes, and the obstructions on Metal1 to Metal5.

Timing models
^^^^^^^^^^^^^

In each of the nine models about 1,250 to 1,300 of some 1,660 tables
moved by more than 2% and 10 ps, because every cell and wire of the block
is new. ``runs/release20_compare.txt`` (from ``make compare-release``)
gives, for each model, each class of arc with how many tables moved and
by how much. The arcs that matter most at the slow corner in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Arc
     - Release 1.2
     - Release 2.0
     - Cause
   * - ``clk`` minimum period
     - 7.489 ns
     - 7.087 ns
     - synthesis and repair at 7.142 ns, and the capture offsets
   * - ``clk`` longest clock tree path
     - 2.743 ns
     - 2.835 ns
     - a new tree, with the capture nodes
   * - ``rst_n`` setup
     - -0.172 ns
     - 3.253 ns
     - ``rst_n`` reaches the core reset synchronizer's clears over a
       longer buffered route in the new placement; its budget of one
       ``clk`` period (``constraints/resets.sdc``) still holds
   * - ``ring_rst_n`` setup (``shift``)
     - 1.000 ns
     - 2.392 ns
     - the same, for the ring reset
   * - ``trst_n`` setup to ``tck``
     - 3.637 ns
     - 7.015 ns
     - the TAP's reset route in the new placement, within the 25 ns
       that ``trst_n`` has
   * - ``axis_tuser[0]`` clock to output
     - 6.127 ns
     - 5.129 ns
     - the stream's output register and buffers placed again
   * - ``ring_clk`` minimum period
     - 8.114 ns
     - 10.943 ns
     - the ring node's paths placed again, far under the 40 ns period

Port arcs of the lanes, the stream, the ring, the TAP and scan moved by
up to 1.9 ns each way, within the port budgets that both sign-offs
judge.

Scan chain definition and test program
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The chains keep their lengths (1,182 to 1,183 flops) and ports, but the
stitching follows the new placement, so every chain's order differs.
Chains 12 and 14 now have a lockup latch where chains 4 to 7 had one in
release 1.2 (two latches, against four). The scan and SRAM STIL files are
written again for the new chains. The MBIST file differs only in its
core table's period (7.142 ns, the rising edge at 3.571 ns). The ring
file is identical.

Power and IR drop
^^^^^^^^^^^^^^^^^

At 140 MHz, measured by the sign-off run of the 140 MHz configuration
on the workload run at 7.142 ns: the C2 window gave 152.2 mW, with 0.64% (7.74 mV) on VDD and 0.62% (7.38 mV) on VSS (run ``record140``). The stream window gave
84.5 mW, with 0.451% (5.41 mV) on VDD and 0.435% (5.22 mV) on VSS (run
``stream140``, ``runs/power_windows.rst``). Release 1.2 gave 120.9 mW and
0.515% at 115 MHz.

What you must redo
^^^^^^^^^^^^^^^^^^

* Replace every hand-off file but the LEF: GDS, DEF, netlist, SPEF, SDC
  files, the nine timing models, the chain definition and the STIL files.
* Time every port of the block again with the new models, at 140 MHz or
  at 115 MHz as your grade needs. The SDC files set 7.142 ns.
* Take the new chain order and lockup latches into the chip's scan
  stitching and the tester's patterns, and run the MBIST file at
  7.142 ns.
* Supply the block's peak power at 140 MHz (above) and run the chip's
  IR-drop analysis again.
* Run the chip's DRC and LVS again with the new GDS.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with its TAP changed by a functional ECO on
release 1.1's routed database (:doc:`eco_tap`). Only the TAP's logic
changed. The outline, the pins, the power grid, every other cell and the
``clk`` and ``ring_clk`` trees stay where release 1.1 has them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Where
     - Why
   * - The instruction register, test mode, the BIST request and the
       RING command load at the falling edge of ``tck`` in Update-IR and
       Update-DR, as IEEE 1149.1 gives, and clear at the falling edge in
       Test-Logic-Reset
     - ``eco/rtl.patch`` (``dsb_tap``)
     - Release 1.1 loaded them half a period late, at the rising edge
       that leaves the Update state. The ``eco-update-edge`` check failed
       on release 1.1 with 279 misses and passes on release 1.2
       (``runs/eco_failing_cases.rst``). Sign-off fault
       ``eco_update_rising_edge`` plants the old edge.
   * - No lower bound on any clock: the node's and the core's resets clear
       the TAP's synchronizers, Test-Logic-Reset lets a pending RING
       access finish, the access is done from one register, and the reset
       pulses of ``rst_n`` and ``ring_rst_n`` cover both clocks
     - ``eco/rtl.patch`` (``dsb_tap``, ``yardarm_dsb``),
       ``doc/interface.rst``
     - Release 1.1 bounded ``tck`` and ``ring_clk`` from below, because
       its resets were counted in their own clock only. With ``tck`` at 1
       MHz the node reset sweep failed the result-holding assertion 94
       times, the access bound failed at ``tck`` 20 MHz against
       ``ring_clk`` 1 MHz, and the exchange sweeps failed at ``ring_clk``
       or ``clk`` of 1 MHz. All pass on release 1.2. Design review DR-23
       to DR-30 give the cases of the plan's review. Sign-off fault
       ``eco_old_handshake`` plants the old synchronizers.

The ECO added 191 cells and removed 237 (sign-off ``frozen``: 0 cells
moved, 0 resized, 663 nets rerouted), besides fill. No constraint file changed. The hand-off SDC files differ
from release 1.1's only in the register that the budgets of ``tdi``,
``tms``, ``trst_n``, ``tdo`` and ``tdo_en`` name as ``-reference_pin``
(``u_tap.mbist_done_seen_q`` for ``u_tap.command_address_q[0]``, which is
now on the falling-edge tree), so every budget is the same.

Abstract
~~~~~~~~

The LEF is identical to release 1.1's: size, 304 signal pins and the two
supply pins with their shapes, and the obstructions on Metal1 to Metal5.

Timing models
~~~~~~~~~~~~~

Only the TAP's arcs moved. In each of the nine models 23 to 26 tables
moved by more than 2% and 10 ps, and four to seven tables were added. Each
one is listed with its old and new worst point in
``runs/release12_compare.txt`` (from ``make compare-release``). At the
slow corner in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Arc
     - Release 1.1
     - Release 1.2
     - Cause
   * - ``tck`` minimum period
     - 5.026 ns
     - 7.824 ns
     - the falling-edge registers make half-period paths, so the
       period is twice their longest one; 50 ns is the rated period
   * - ``tck`` minimum pulse width (rise)
     - 0.257 ns
     - 0.374 ns
     - the falling-edge registers' own limits
   * - ``tck`` clock tree latency
     - 0.895 to 0.897 ns
     - 0.877 to 0.916 ns, and new arcs for the falling-edge tree
     - four leaf buffers removed and the new tree behind one inverter
   * - ``tdi`` setup
     - 0.368 to 0.488 ns
     - 0.688 to 0.796 ns
     - new Capture-DR and shift logic in front of ``dr_shift_q``
   * - ``tms`` setup
     - 2.452 to 2.749 ns
     - 1.163 to 1.231 ns
     - the update stages no longer decode the next state from ``tms``
   * - ``tdo`` clock to output
     - 2.992 to 4.048 ns
     - 3.204 to 4.294 ns
     - ``tdo`` selects from the new ``tdo_select_q`` register
   * - ``trst_n`` setup and hold
     - 4.074 and -1.455 ns
     - 3.912 and -1.655 ns
     - ``trst_n`` now also reaches ``update_rst_n_q`` and the ECO's reset
       gates

The ``shift`` models also gained ``rst_n`` and ``ring_rst_n`` setup arcs
to ``tck``, because in test mode those pins reach the TAP's synchronizers
directly. The typical and fast corners move the same arcs by less.

Scan chain definition and test program
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain definition is identical to release 1.1's, since the TAP is on
no chain. The four STIL files, written again from the ECO's netlist, are
identical to release 1.1's.

What you must redo
~~~~~~~~~~~~~~~~~~

* Replace the GDS, DEF, netlist, SPEF, SDC files and the nine timing
  models. The LEF, the chain definition and the STIL files are unchanged.
* Time the chip's TAP paths again with the new models (``tck``, ``tms``,
  ``tdi``, ``trst_n``, ``tdo``). No other port's arc moved.
* Run the chip's DRC and LVS again with the new GDS.
* Update the chip's TAP driver where it relied on the rising-edge update:
  test mode and the BIST request now change half a period earlier, and
  Test-Logic-Reset by ``tms`` needs the falling edge after the fifth
  rising edge.
* Drop the lower clock bounds of release 1.1, and hold ``rst_n`` and
  ``ring_rst_n`` for 4 cycles of both ``clk`` and ``ring_clk``, and
  ``trst_n`` for 4 ``ring_clk`` cycles (:doc:`interface`, Clocks and
  resets).

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Where
     - Why
   * - The BIST pass bits are no longer cleared by ``rst_n``, and
       Capture-DR of MBIST shows done from the TAP's own record of done,
       which rises and falls with the pass bits it took
     - ``rtl/dsb_mbist_collar.sv``, ``rtl/dsb_tap.sv``
     - Design review DR-22. A Capture-DR at the ``tck`` edge where done
       arrived read done with pass bits of 0 after a good run, and
       ``rst_n`` cleared the pass bits while the TAP could still take
       them. The ``reset_sweep`` run's BIST result sweep failed in 1 of
       50 cases without a reset and in 7 of 24 across ``rst_n`` before
       the fix, and passes in all 30 cases after it.
   * - Assertions on the bundled data of the four clock-crossing
       handshakes and on the ring node's use of the TAP command
     - ``rtl/dsb_ring_node.sv``, ``rtl/dsb_tap.sv``,
       ``rtl/dsb_ring_core_side.sv``
     - Design review DR-16 and DR-20, whose old behaviour the sign-off
       faults ``tap_command_reset`` and ``ring_read_unqualified`` plant.
       Synthesis leaves assertions out, so no gate changed.
   * - The routed ECO's last repair keeps a margin of 25% on loads
     - ``flow/eco.tcl``
     - One flop output came to 302.6 fF against its limit of 300 fF at
       sign-off's slow corner (run ``record2a``, check ``electrical``).
   * - Every signal pin is placed where release 1.0 had it
     - ``flow/pins.tcl``, ``flow/floorplan.tcl``
     - The pin placer moves pins whenever the netlist changes. After the
       BIST fix it had moved 284 of the 304 signal pins.
   * - The four test program files open with one vector that holds every
       clock low under all three resets
     - ``tests/program/make_program.py``, ``tests/sram/sram_stil.py``
     - The ring file clocked ``clk`` and ``ring_clk`` 5 ns after applying
       the resets. In the replay with the slow corner's delays, 728
       registers and clock gates saw their data change from unknown to
       the reset values within their setup time of that first edge
       (``runs/timed_replays.rst``).
   * - The lowest ``ring_clk`` and ``tck`` are stated, as in What the
       chip provides
     - ``doc/interface.rst``
     - The interface gave only the rated clocks. The limits keep the
       handshakes between clocks safe after minimum-length resets, and
       the ``tap`` run now checks the TAP access bound at five ratios
       within them (``runs/tap_ratios.rst``).

No constraint file changed. The hand-off SDC files differ from release
1.0's only in the register that each port budget's ``-reference_pin``
names, which the flow takes from the new clock tree, so every budget is
the same.

The RTL change touches 16 flops and one capture source, but the layout
was built again from synthesis: placement, the clock trees, timing
repair, hold buffers and the scan chains are new. What follows comes from
that.

Abstract
~~~~~~~~

The LEF is identical to release 1.0's in size (5685.12 by 1421.28 um),
in its 304 signal pins and two supply pins with their layers, positions
and sizes, and in its obstructions on Metal1 to Metal5. The chip's
routing to the block and its power taps stay as they are.

Timing models
~~~~~~~~~~~~~

Each model still has the same ports and arcs, except that the setup and
hold arcs of ``scan_in[0]`` and ``scan_in[2]`` moved from ``ring_clk`` to
``clk`` and those of ``scan_in[4]`` to ``scan_in[7]`` from ``clk`` to
``ring_clk``, because those chains now begin with a register of the
other clock. In shift both clocks
come from the tester's one clock, so the chip sees no change there.

In every mode and corner about a thousand of the 1,652 tables (1,660 in
``shift``) have a point that moved by more than 2% and 10 ps, mostly at
the tables' far ends (2.5 pF loads and 2.5 ns slews). The table below
reads each table of the ``func`` models at 0.1 ns slews and 20 fF and
gives the range of the moves of each group of arcs that moved past 2% and
10 ps, with the output load taken as 20 fF on top of the block's own net
at the port. A negative change of any of these arcs is in the chip's
favour.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 30

   * - Ports
     - Arc
     - Slow (ps)
     - Fast (ps)
     - Cause
   * - ``lane_data``
     - setup, hold
     - -1,229 to +109, -70 to +1,124
     - -452 to +51, -38 to +403
     - new placement of the lane receivers' first registers and new hold
       buffers; a bit whose setup fell and whose hold rose has a shorter
       path into the block than before
   * - ``lane_valid``, ``lane_start``
     - setup, hold
     - -487 to +328, -31 to +168
     - -180 to +166, -42 to +37
     - as ``lane_data``
   * - ``axis_tready``
     - setup, hold
     - -803, +263
     - -292, +72
     - new placement of the streamer
   * - ``axis_tdata``, ``axis_tid``, ``axis_tuser``, ``axis_tlast``,
       ``axis_tvalid``
     - clock to output, transition
     - -388 to +170, -121 to +11
     - -183 to +33, -50 to +5
     - new placement of the streamer's output registers and their buffers
   * - ``ring_in_data``, ``ring_in_frame``
     - setup, hold
     - -308 to +1,932, -970 to 0
     - -123 to +771, -360 to 0
     - new placement and repair of the ring node's input paths; the ring
       budget is 20 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - clock to output, transition
     - -737 to +173, -1,267 to 0
     - -527 to +60, -1,014 to 0
     - new placement and buffering of the ring node's outputs
   * - ``tdi``, ``tms``, ``trst_n``
     - setup, hold
     - 0 to +845, -399 to +48
     - 0 to +326, -132 to +60
     - new placement of the TAP; the TAP budget is 25 ns
   * - ``tdo``, ``tdo_en``
     - clock to output, transition
     - 0 to +715, -92 to 0
     - 0 to +309, -36 to +19
     - as ``tdi``
   * - ``rst_n``, ``ring_rst_n``
     - recovery (setup)
     - -2,734, -780
     - -1,086, -355
     - new reset buffer trees to the release synchronizers
   * - ``scan_in``, ``scan_out``
     - setup, hold, clock to output, transition
     - -581 to +693, -1,625 to +2,006, -593 to +536
     - -225 to +266, -600 to +774, -208 to +330
     - the chains were stitched again by location, so each port meets
       another register
   * - ``clk``, ``ring_clk``, ``tck``
     - clock tree latency
     - 0 to +185
     - 0 to +62
     - new clock trees
   * - ``clk``, ``ring_clk``, ``tck``
     - minimum period, pulse width
     - -537 to +1,405
     - -281 to +600
     - each clock's worst internal path in the new layout; each is met
       with the slack of the run record

The ``shift`` and ``bist`` models move as the ``func`` models do, except
for their minimum period arcs, which follow their own worst paths.

Scan chain definition and test program
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteen chains keep their ports and lengths (1,183 for chains 0 to 6
and 1,182 for 7 to 15), but every chain's order changed, because the
chains are stitched by location. They hold four lockup latches instead
of two (in chains 4 to 7 instead of 0 and 2). The sixteen BIST pass
flops, which lost their reset, have new names
(``pass_q$_DFFE_PP_`` for ``pass_q$_DFFE_PN0P_``).

All four STIL files changed. Each opens with the new power-up vector, and
the scan and SRAM files now also apply ``rst_n`` and ``ring_rst_n`` in it.
The scan and SRAM files carry the new chain order. The MBIST and ring
files differ only in the power-up vector and the vector count.

What you must redo
~~~~~~~~~~~~~~~~~~

* Replace the GDS, DEF, netlist, SPEF, SDC files and the nine timing
  models. The LEF may be replaced too, but it is identical.
* Time the chip again with the new models, or with the new netlist and
  SPEF, in every mode and at every corner. The port arcs above moved by
  up to 2.0 ns at the slow corner.
* Run the chip's DRC and LVS again with the new GDS.
* Take the new chain definition and the four new STIL files into the test
  flow. Patterns made from release 1.0's chains will not work.
* Keep ``ring_clk`` at 16.4 MHz or faster and ``tck`` at 3/8 of
  ``ring_clk`` or faster.
* Read the MBIST register as the interface states it: after ``rst_n``
  alone, done and the pass bits read 0 until the next run ends.
