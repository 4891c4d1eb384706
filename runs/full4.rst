Whole sign-off of the four-lane layout
======================================

This run signed off the layout of full3 again, unchanged, after that run
had been ended early. It took 18 minutes. Every check of timing, layout
and the decks passed. The run failed on rtl, gatesim, mutants, power and
ir, none of which the layout decides.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, every mode
     - 1.279 ns (func and bist), 12.851 ns (shift)
   * - Hold slack, fast corner, every mode
     - 0.083 ns
   * - Clock skew and latency (sign-off's own figures)
     - 0.280 ns, 2.414 ns
   * - Clock slew at the registers
     - 55 ps
   * - ``clk`` skew by the own check, slow corner
     - 0.380 ns, against 0.6 ns
   * - Hold buffers by the own check
     - 3,947 cells, 1.60% of the cell area
   * - Placed cells, cell area, utilization
     - 89,184, 1,884,853 um2, 54.1%
   * - Die
     - 5685.12 x 1421.28 um (8.08 mm2)
   * - Wire length, vias
     - 6.70 m (Metal2 1.22, Metal3 2.14, Metal4 1.41, Metal5 1.93), 730,980
   * - Router violations, DRC, LVS
     - 0, PASS, PASS
   * - ``bench_drain_cycles``, ``bench_bist_cycles``
     - 13,186 and 5,204

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 928 s
           fail registers: 10617 of 19016 registers' next states differ from the RTL
   FAIL  gatesim      8 of 18 items passed, 681 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
           after: [    369.6 ns] workload: errata load sends 2 flagged rows decoded
   SIGNOFF FAIL yardarm_dsb (not signed off): 24 passed; failed: mutants, gatesim, rtl, power, ir

The C2 sources were edited again after the synthesis of full3, so the
netlist no longer matches the RTL in the working tree, and a rebuild from
the present sources is due. The workload passes in the RTL bench but fails
on the synthesized netlist, on the final netlist and on the RTL as Yosys
reads it, so power and IR drop had no activity. Each miss stands in
``signoff/pending``.

The kit's extra DRC rules and its density rules were not run
(``extra_rules = false`` for a block of over 10,000 cells). The figures of
this run are recorded in ``runs/signoff.csv``.
