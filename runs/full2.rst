Whole sign-off after a fresh synthesis
======================================

``make signoff`` rebuilt the design from synthesis with the RTL of the
day (``C2_LANES=8``, 77,640 synthesized cells) and the repair margins of
the run before. The tree bound was 0.2 ns. The whole sign-off took 18
minutes.

Results
-------

The netlist now matched the RTL (``rtl`` passed), and every layout check
passed again. Setup slack at the slow corner was 0.933 ns and hold slack
at the fast corner 0.080 ns. Electrical still failed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_buffer.g_channel[0].u_merge.merge_q[16]$_DFF_PN0_/Q 306.3 fF (at most 300),
        rebuffer19796/X 301 fF (at most 300)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[8], scan_in[9]

The skew check read 0.499 ns for ``clk`` at the slow corner, against 0.460
ns in the trial with the same bound, and the hold buffers took 2.16% of
the cell area.

Cause and fix
-------------

The clock tree stage had buffered ``scan_in[8]`` and ``scan_in[9]``, but
a later repair removed the two buffers again, since they lie on paths with
slack to spare. The port buffers are now marked dont_touch as soon as they
are inserted.

The two loads over 300 fF were within the repair margin at the global
route, and detailed routing lengthened them. The routed repair of the ECO
stage acts only on limits that are broken on its own extraction, so it
left them. The ECO stage now ends with one round of ``repair_design``
with the 20% slew and 15% load margins on the extracted wires, followed
by an incremental route. On this layout that round buffered or resized 10
nets and routed clean.

The routed trees were also evened out in the ECO stage. With a bound of
0.35 ns the layout tool's routed tree repair took ``clk`` from 0.499 ns to
0.417 ns on this layout (latency 2.39 to 2.81 ns at the slow corner), kept
setup within 5 ps and left hold at 0.085 ns after the hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - ECO trial on the same route
   * - ``clk`` skew, slow corner
     - 0.499 ns
     - 0.417 ns
   * - Setup slack, slow corner (flow)
     - 1.055 ns
     - 1.050 ns
   * - Hold slack, fast corner (flow)
     - 0.090 ns
     - 0.085 ns
   * - Hold buffers
     - 2.16%
     - 2.23%

The bench, gate simulation, coverage and mutants failed on the bench's
workload, so power, IR drop and the ``bench_drain_cycles`` goal were again
not measured. The crossings check still lists crossings with no
``[[crossing]]`` entry.
