Resets at the clock-crossing handshakes
=======================================

A reset of one clock domain cleared data that the other side of a
handshake could still take for two edges of its own clock: the TAP's ring
command on ``trst_n``, the core's counter and STATUS copies on ``rst_n``,
and the configuration snapshot and the TAP result on ``ring_rst_n``. The
crossings check does not judge this, so the reset sweeps of the bench
(``reset_sweep``) were run on the frozen RTL and after each fix, in the
four-state simulator.

On the frozen RTL three of the sweeps failed:

.. code-block:: text

   MISS reset_sweep: ring_rst_n across a TAP read failed in 6 of 16 cases ( rising+3 rising+4 rising+5 falling+3 falling+4 falling+5)
   MISS reset_sweep: rst_n across the counter copy failed in 5 of 74 cases ( rising+0 rising+1 rising+5 falling+8 falling+30)
   MISS reset_sweep: ring_rst_n across the configuration copy failed in 5 of 74 cases ( rising+0 rising+22 rising+23 falling+22 falling+23)

The first fix took the reset off the data registers of every handshake,
so that they change only in the edge that raises their request or
acknowledge. That cleared the TAP read and the configuration sweeps, but
the counter sweep still failed in the same 5 cases. A trace of the first
case showed the cause. The 4-cycle ``rst_n`` pulse dropped the core's
acknowledge for less than two ``ring_clk`` edges. The core came out of
reset, took new counter values and raised the acknowledge again 6 ns
before the ring edge at which the node, still seeing the acknowledge from
before the reset, copied them. The core now waits 16 ``clk`` cycles after
reset before its first exchange.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Frozen RTL
     - Data without reset
     - With the wait
   * - ``ring_rst_n`` across a TAP read
     - 6 of 16 failed
     - pass
     - pass
   * - ``trst_n`` across a TAP write
     - pass
     - pass
     - pass
   * - ``rst_n`` across the counter copy
     - 5 of 74 failed
     - 5 of 74 failed
     - pass
   * - ``ring_rst_n`` across the configuration copy
     - 5 of 74 failed
     - pass
     - pass
   * - all three resets across a TAP read
     - pass
     - not run
     - pass

With the fixes, the sign-off bench passed its runs, the crossings check
passed 17 of 17 items on the synthesized netlist, and synthesis gave
68,105 cells. The sign-off faults check caught four of the six planted
faults in ``reset_sweep``. The trst_n clear of the TAP command and the
read byte load in foreign frames were caught by no run, because in
zero-delay simulation the first only turns a cut access into a read of
ID and the second loads a byte that is loaded again before any use.

The layout was not rebuilt from these fixes, so timing, gate-level
simulation, equivalence, coverage and mutants were not run on them.

BIST result
-----------

A sixth sweep covers the BIST result that the TAP reads in the MBIST
register. Each of its cases is one BIST run requested through the TAP,
with ``tck`` held low and started again at a fixed phase against ``clk``
so that every run reaches done at the same ``tck`` edge. The first five
runs find, from Capture-DR alone, the first edge whose capture shows done
(the done edge, 895 edges after the request). The next 24 runs pulse
``rst_n`` for 4 ``clk`` cycles at steps of 8.3 ns across the ``tck``
period in which done rises and the three after it, each with Capture-DR
at one of the first four edges after the reset and one more read once the
TAP has settled. On the current RTL the four-state simulator and the
sign-off bench give the same misses:

.. code-block:: text

   MISS reset_sweep: BIST result without a reset failed in 1 of 50 cases ( 895 edges after the request)
   MISS reset_sweep: rst_n across the BIST result failed in 7 of 24 cases ( -74.0/2 -49.0/1 -40.7/2 -15.7/1 -7.3/2 1.0/3 34.3/3)

A case is named by the offset of the reset from the done edge in ns and
its capture edge. Three of them (-74.0/2, -49.0/1 and -15.7/1) capture at
the done edge, which reads done = 1 with pass bits 0 even with no reset,
because the TAP shows done one edge before it takes the pass bits. In two
(-40.7/2 and -7.3/2) the reset came in the period before the done edge,
and the TAP took the pass bits that ``rst_n`` had just cleared and showed
them with done = 1 at the next edge. The last two read done = 0 with pass
bits 0xFFFF, because after a reset that comes once the TAP has taken the
result, its done falls one edge before its pass bits clear.

The fix has two parts. The collars' pass bits have no reset and change
only when a run starts or a compare fails, so ``rst_n`` leaves the result
that the TAP may still take. The MBIST register's done bit now comes from
the TAP register that is set in the edge where the pass bits are taken and
cleared in the edge where they are cleared, so Capture-DR shows done only
with the pass bits that go with it. The done edge moves to 896, one
``tck`` edge later, and the sweep now starts one period earlier, in the
period in which done rises, and covers five periods (30 cases). With the
fix the run passes in the four-state simulator:

.. code-block:: text

   reset_sweep: done first seen at Capture-DR 896 tck edges after the BIST request (6 runs)
   reset_sweep: BIST result without a reset passed in all 52 cases
   reset_sweep: rst_n across the BIST result passed in all 30 cases

With four periods, before the fix, the sweep added 1.39 ms of simulated
time. In the sign-off bench that is about 4 s at its usual 300
to 350 us a second (the run took 6.2 s, against 2.7 s before), and in the
four-state simulator the run took 92 s, against 30 s. With five periods and the fix, the four-state run took 122 s.
