First whole sign-off
====================

This was the first whole sign-off run, on the layout of the run before
with the port buffers added. It took 53 minutes. The layout checks passed,
and the run failed on electrical limits at the slow corner and on checks
of the RTL and the bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, antenna
     - PASS
   * - drc, lvs (without the kit's extra rules)
     - PASS
   * - slack, clocks, corners, parasitics
     - PASS, setup 0.784 ns at the slow corner, hold 0.062 ns at the fast
       corner
   * - sdc, constrained, exceptions, equiv, structure
     - PASS
   * - electrical
     - FAIL, 6 items at the slow corner
   * - bench, gatesim, coverage, mutants, power, ir, goals
     - FAIL or ERROR, because the workload fails in the bench
   * - rtl, crossings
     - FAIL

The electrical items were near misses at the slow corner in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer370/A 2.525 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_buffer.g_channel[0].u_merge.merge_q[6]$_DFF_PN0_/Q 300.7 fF (at most 300)

Cause and fix
-------------

The flow repairs slew and capacitance on wires extracted with the kit's
nominal rules. Sign-off extracts the slow corner at maximum RC, which is
the nominal capacitance times 1.12. The worst slew was on one
``sg13g2_inv_1`` that drives about 1 mm of wire in the east half of the
centre, and the worst load was a merge register that drives its bus
across the west bank's channel. Repair now keeps 20% of every slew limit
and 15% of every capacitance limit in hand (``-slew_margin 20
-cap_margin 15``) behind the clock trees, on the global routes and in the
routed ECO.

The ``rtl`` check found 6,814 registers whose next state differs from the
RTL, because the C2 sources had changed since this netlist was
synthesized. The bench fails on those sources in the RTL simulation too
(``C2 read data out of step with its requests``), so power, IR drop and
the goal on ``bench_drain_cycles`` had no workload to measure. The
crossings check lists 839 crossings in functional mode that have no
``[[crossing]]`` entry yet.

Own checks
----------

The skew and hold buffer scripts ran on the same layout:

.. code-block:: text

   check: skew func_slow   clk      latency 2.152 to 2.650 ns, skew 0.497 ns ok
   check: skew PASS, worst 0.497 ns against 0.6 ns
   check: hold buffers of 7_final: 2862 cells, 21969 um2 of 1769945 um2 cell area, 1.24% against 10.0%

Each was also run once with a lowered limit to see it fail, and both
exited with status 1. The lines below are from that layout. The same
make targets with the same limits failed likewise on the layout of full2.

.. code-block:: text

   $ make check-skew SKEW_LIMIT=0.3
   check: skew func_slow   clk      latency 2.152 to 2.650 ns, skew 0.497 ns FAIL
   $ make check-hold-buffers HOLD_BUFFER_LIMIT_PCT=1.0
   check: hold buffers of 7_final: 2862 cells, 21969 um2 of 1769945 um2 cell area, 1.24% against 1.0%
   check: hold buffers FAIL
