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
uses Metal5, TopMetal1 and TopMetal2, so the chip routes over the block
only above TopMetal2.

Hand-off
--------

``make handoff`` builds the views from a clean checkout into
build/handoff/:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``yardarm_dsb.gds``, with the SRAMs' GDS merged
   * - Abstract
     - ``yardarm_dsb.lef``
   * - Timing models
     - ``yardarm_dsb_MODE_CORNER.lib`` for each mode and corner, each
       written in a session with one corner loaded
   * - Netlist and parasitics
     - ``yardarm_dsb.v``, ``yardarm_dsb.spef`` (one extraction, with the
       kit's nominal rules, since the flow's rules have one model) and
       ``yardarm_dsb.def``
   * - Constraints
     - ``yardarm_dsb_MODE.sdc``
   * - Scan chain definition
     - ``yardarm_dsb_chains.txt``: for each chain its scan-in and scan-out
       port and its flops and lockup latches in shift order
   * - Test description
     - the BIST and TAP sequences below
   * - SRAM functional-pin patterns
     - ``program/yardarm_dsb_sram.stil``, written by ``make sram-patterns``

Test program
------------

To run memory BIST, load the MBIST instruction (0b1001), shift 1 into bit 0
of the 18-bit MBIST register and pass Update-DR. The block closes any open
packet, stops the data path and runs March C- on all sixteen macros. Poll
the MBIST register until its done bit (bit 1) is set, about 5,200 ``clk``
cycles later, and read the pass bits 17 to 2, one for each macro. Shift 0
into bit 0, or load another instruction, to leave BIST.

To run scan, load the SCAN instruction (0b1000). Test mode is then high:
``rst_n`` and ``ring_rst_n`` act directly, every clock gate is open and
the macros are idle while ``scan_en`` is high. Drive ``clk`` and
``ring_clk`` from one 25 MHz tester clock. Load BYPASS to leave test mode,
which resets the core and the ring node.

The functional pins of the macros are tested by scan patterns in
``yardarm_dsb_sram.stil``. Each pattern is one load and two capture
pulses with ``scan_en`` low. The first pulse writes or reads the same word
in all sixteen macros, and the second takes the read data into the
capture registers. Apply the patterns in their order, because each read
expects the words that earlier patterns wrote. The file must be written
again from every new netlist and chain definition.
