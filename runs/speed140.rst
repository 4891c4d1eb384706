140 MHz layout
==============

Release 1.2's layout missed 140 MHz only on the read from each macro into
its capture registers. Timed at 7.142 ns on release 1.1's routed database
(the flow's timer, slow corner, 5% OCV) all 1,024 captures had -0.347 ns,
and the worst logic path about -0.15 ns. The plan, its review (DR-31 to
DR-34) and the read's budget are in the specification, section "Speed
grade of 140 MHz". This record gives the runs that decided it. Every run
used the same RTL as release 1.2, synthesis and placement at 7.142 ns,
8 threads, and release 1.2's outline, pins, macros, power grid and
chains.

Synthesis at 7.142 ns took 14 s. Its closing note gave 68,086 cells and a
slack of -0.02 ns with its tree estimate, on the C1 path
``u_c1.u_search.locator_q`` to ``done_ok_q``, and no clock out of reach,
so the read did not hold synthesis back (DR-34). Placement with repair
kept off the ``A_DOUT`` nets gave -0.436 ns with ideal clocks, on the
core reset's recovery paths, which the tree then closes as in release
1.2.

Trial on release 1.1's tree
---------------------------

The first form of the capture offset put a delay chain ahead of each
capture gate, sized until the capture registers came 0.40 ns after the
macro. The review showed that the derates on the 1.3 ns where the two
clock paths part eat most of it (DR-31). The second form gives each macro
a clock node shared with its gate, the macro behind a chain. Tried on
release 1.1's ``5_1_cts`` database with its ``A_DOUT`` buffers still in
place, it moved the worst read from -0.347 to -0.040 ns, with 0.237 ns of
common path credit, and the ``clk`` spread to 0.545 ns before repair.
The buffer on ``A_DOUT`` (0.121 ns) then made up the rest.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Read slack, flow
     - ``clk`` spread (check)
     - Result
   * - ``speed1`` (build/flow1)
     - nodes and chains sized after the tree on placement estimates
     - +0.098 ns
     - 0.700 ns
     - sign-off slack +0.107 ns (macro 9), hold +0.069 ns; skew check
       failed
   * - ``speed2`` (build/flow)
     - chains taken out and sized again on the routed tree in the
       routed ECO stage, two passes; a node moved up the tree where its
       capture registers came late
     - +0.055 ns
     - 0.581 ns
     - skew check passed
   * - ``speed3`` (build/flow3)
     - offset 0.38 ns within 0.02 ns, macros 0.03 ns before the
       earliest other sink
     - -0.004 ns
     - not read
     - setup missed, dropped

On ``speed1`` the chains were sized to within 0.03 ns, but routing moved
the long tree nets more than the short chains. Each macro came 0 to
0.21 ns after the earliest other sink, against the 0.03 ns that the
estimates gave, and the capture registers of macro 3 came to 2.983 ns
against the earliest sink at 2.310 ns (without derates). The routed
retune measures the routed tree's extracted delays, takes the chain cells
out, sizes them again and routes their nets, twice. The second pass
corrects for the wires of the first.

``speed3`` asked for less offset to narrow the window. The read lost
about as much, and the routed pass moved four nodes up the tree twice
each, which swung their capture registers by up to 0.4 ns. The offset
stays at 0.40 ns. A node now moves up only where its capture registers
come later than the target.

``speed2``'s skew check at the final layout:

::

  check: skew func_slow   clk      latency 2.255 to 2.835 ns, skew 0.581 ns ok
  check: skew func_fast   clk      latency 1.034 to 1.257 ns, skew 0.224 ns ok
  check: skew PASS, worst 0.581 ns against 0.6 ns

Not checked here: the 115 MHz sign-off of these layouts, and the chain
cells' own variation, which sign-off's 5% derate covers as it does every
other cell.
