Release sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone at commit
``18f52e7``, with the RTL frozen at ``3c67412`` (C2_LANES = 4). It rebuilt
the design from synthesis to GDS and the views, ran the whole sign-off
and then the project's own checks. The whole sign-off gave SIGNOFF PASS,
and every own check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  placement    3 of 3 items passed, 214 s
   PASS  bench        14 of 14 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  macros       7 of 7 items passed, 259 s
   PASS  crossings    17 of 17 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 420 s
   PASS  electrical   28 of 28 items passed, 421 s
   PASS  corners      15 of 15 items passed, 428 s
   PASS  slack        63 of 63 items passed, 428 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 726 s
   PASS  constrained  26 of 26 items passed, 726 s
   PASS  clocks       33 of 33 items passed, 726 s
   PASS  sdc          31 of 31 items passed, 726 s
   PASS  power        5 of 5 items passed, 738 s
   PASS  gatesim      18 of 18 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  lvs          10 of 10 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yardarm_dsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the final layout and netlist:

.. code-block:: text

   check: skew PASS, worst 0.352 ns against 0.6 ns
   check: hold buffers of 7_final: 2820 cells, 21809 um2 of 1859354 um2 cell area, 1.17% against 10.0%
   scan shift: PASS          (16 chains, 18,917 elements, build/flow/7_final.v)
   reset x: PASS             (RTL and final netlist)
   mbist: PASS               (FIGURE bist_cycles 5175, pass bits 0xffff)
   mbist: PASS               (macro 5 made faulty, its pass bit alone clear)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +1.135 ns
   * - Hold slack, fast corner
     - +0.083 ns
   * - Clock skew (sign-off)
     - 0.294 ns
   * - Synthesized cells, placed cells
     - 68,307 and 87,699
   * - Cell area, utilization after repair
     - 1,859,354 um2, 53.8%
   * - Power over the whole workload run, IR drop
     - 86.0 mW, 0.43% (5.14 mV)
   * - Coverage, lines and branches
     - 98.6% and 98.0%
   * - Mutants caught
     - 26 of 30, 18 of 20 in control logic

Power in the C2 window
----------------------

The sign-off configuration takes power over the whole workload run. A
second run of the power and IR checks on the same layout took activity
only from the C2 window that the workload prints (416,223 to 484,867 ns),
through a configuration that adds ``[power] from_ns`` and ``to_ns``
(``signoff run ... --only power,ir``). It gave 121.8 mW and an IR drop of
0.53% (6.33 mV), within the limit of 1.6%. The same run over the stream
window was started but its result was not read before this record was
written, so which window is the higher one is not shown here, and the
committed configuration does not yet set the window.

The C2 sources were edited again after the freeze, with timing changes
that were not reviewed or tested at the top level; those edits were not
taken, and the release is built from the frozen RTL.
