Tighter bound on clock tree skew
================================

The first routed layout met the skew target of 0.6 ns in every domain,
but ``clk`` reached 0.497 ns at the slow corner, so routing had used most
of the room that the tree builder's bound of 0.3 ns had left. This run
rebuilt the trees with a bound of 0.2 ns on the same placement and took
the layout to GDS in a build folder of its own. The figures are the flow's
own, on wires extracted with the nominal rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound 0.3 ns (full1)
     - Bound 0.2 ns
   * - ``clk`` skew, slow corner
     - 0.497 ns
     - 0.460 ns
   * - ``clk`` skew, fast corner
     - 0.319 ns
     - 0.148 ns
   * - ``clk`` latency, slow corner
     - 2.15 to 2.65 ns
     - 2.28 to 2.74 ns
   * - ``clk`` and ``ring_clk`` together in shift, slow corner
     - 1.13 ns
     - 1.63 ns
   * - Setup slack, slow corner
     - 0.821 ns
     - 1.034 ns
   * - Hold slack, fast corner
     - 0.080 ns
     - 0.097 ns
   * - Hold buffers
     - 2,862 (1.24% of cell area)
     - 4,033 (1.77%)

The earliest clock pins are those of the SRAMs, and the latest are the
merge and collar registers in the west bank's channel A. The tighter bound
moved both ends in, at the cost of about 0.1 ns more latency. The ring
tree did not follow the deeper core tree, so shift mode needs more hold
buffers on the capture paths from ``ring_clk`` into ``clk`` registers.
They stay far under the 10% limit, and the bound of 0.2 ns is kept.

The global route of this run went past the layer reserves on 554 gcell
edges (836 tracks), though every edge kept free tracks and detailed
routing finished clean. The reserves were therefore cut to 0.5 on Metal2,
0.4 on Metal3 and 0.1 above for the next run. No sign-off ran on this
layout.
