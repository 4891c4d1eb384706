Four C2 lanes, rebuilt by make
==============================

The design changed to ``C2_LANES=4`` (69,218 synthesized cells, 18,946
scan flops in 16 chains of 1,184 and 1,185, four lockup latches), and
``make signoff`` rebuilt it from synthesis with the dont_touch port
buffers and the ECO's limit round. The floorplan grew to a die of 5685.12
by 1421.28 um at 51.6% utilization. The routed trees came out at 0.380 ns
of ``clk`` skew, so the routed tree repair found nothing to keep.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow corner
     - Hold, fast corner
   * - Placement (ideal clocks)
     - 1.108 ns
     -
   * - Behind the trees, after repair
     - 1.239 ns
     - 0.100 ns
   * - Global route, after repair
     - 1.296 ns
     - 0.082 ns
   * - Detailed route
     - 1.246 ns
     - 0.070 ns
   * - After the ECO
     - 1.246 ns
     - 0.095 ns

The global route left 5 tracks on 5 gcell edges above the layer reserves,
none above their capacity, and the router, the ECO and the final check
found no violations, wiring faults or antenna violations. Electrical,
slack, clocks, routing, antenna, crossings and the bench passed in
sign-off.

The sign-off run did not finish. Its process was ended by the kernel for
lack of memory after the gate simulation, while simulator builds of other
work ran beside it, so rtl, drc, lvs and goals were not run and no report
was written. The same layout was signed off again in full4.

.. code-block:: text

   FAIL  gatesim      8 of 18 items passed, 717 s
   Killed

The own checks ran to the end:

.. code-block:: text

   check: skew PASS, worst 0.380 ns against 0.6 ns
   check: hold buffers of 7_final: 3947 cells, 30197 um2 of 1884853 um2 cell area, 1.60% against 10.0%
