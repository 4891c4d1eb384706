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
     - 115 MHz in functional and BIST use; the scan tester's 25 MHz clock
       in shift, in phase with ``ring_clk``
   * - Ring clock ``ring_clk``
     - 25 MHz, asynchronous to ``clk`` outside scan
   * - ``tck``
     - up to 20 MHz; the chip's TAP path retimes ``tdo`` and ``tdo_en`` on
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
       top cell ``yardarm_dsb``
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
constraints.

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

The results on the routed layout that the hand-off was built from:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-views``, nine models
     - 592 arcs compared in ``func`` and ``bist``, 596 in ``shift``; all
       pass, the largest difference 5.5 ps (slow), 2.7 ps (typ) and
       1.4 ps (fast), each at a ``scan_out`` clock-to-output delay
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
