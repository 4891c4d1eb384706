Timed replays of the test program
=================================

The four STIL files of the test program were replayed on the routed
netlist of the record2 layout (``build/flow/7_final.v``) with the layout's
delays annotated from SDF, at the slow and at the fast corner. Before this
the files had only run on cells without timing, so the shift at 25 MHz,
the BIST at 115 MHz and the SRAM captures had never met the routed delays.
Hold in shift at the fast corner is one of the specification's known
risks.

How the runs were made
----------------------

``make sdf`` wrote ``7_final_slow.sdf`` and ``7_final_fast.sdf`` from
``7_final.odb`` and ``7_final.spef``, each corner in a session of its own
with only that corner's libraries loaded:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - SRAM library
     - Capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``
     - 1.12 times nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C``
     - 0.88 times nominal

The scale factors are those of sign-off's own extraction, which writes the
same nominal values with a capacitance unit of 1.12 pF at slow and 0.88 pF
at fast. Sign-off extracts afresh with the same rules file, so its
parasitics and ``7_final.spef`` come from one extraction method but were
not compared net by net. Each SDF took 15 to 20 s.

Then ``make timed-replays timed-replay-fault THREADS=4`` ran on 4 threads
with seed 1. The STIL files were written again from ``7_final.v`` by the
targets ``test-program`` and ``sram-patterns``, as ``make signoff`` does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - File
     - Strobes
     - Misses
     - Timing checks
     - Violations
     - Under reset
     - Time (s)
   * - slow
     - ``yardarm_dsb_scan.stil``
     - 42,423
     - 0
     - 343,097
     - 0
     - 0
     - 81
   * - slow
     - ``yardarm_dsb_mbist.stil``
     - 5,543
     - 0
     - 343,097
     - 0
     - 0
     - 23
   * - slow
     - ``yardarm_dsb_ring.stil``
     - 212
     - 0
     - 343,097
     - 0
     - 728
     - 5
   * - slow
     - ``yardarm_dsb_sram.stil``
     - 30,905
     - 0
     - 343,097
     - 0
     - 0
     - 162
   * - fast
     - ``yardarm_dsb_scan.stil``
     - 42,423
     - 0
     - 343,094
     - 0
     - 0
     - 76
   * - fast
     - ``yardarm_dsb_mbist.stil``
     - 5,543
     - 0
     - 343,094
     - 0
     - 0
     - 13
   * - fast
     - ``yardarm_dsb_ring.stil``
     - 212
     - 0
     - 343,094
     - 0
     - 0
     - 2
   * - fast
     - ``yardarm_dsb_sram.stil``
     - 30,905
     - 0
     - 343,094
     - 0
     - 0
     - 147

"Timing checks" is the number of SDF timing-check rows applied to the
netlist (setup, hold, recovery, removal and width). The fast SDF has three
fewer, which were not traced. Every one of the 89,383 cells was matched
and every instance fully annotated. The times are the simulator's wall
time for each replay, so the eight take 8.5 minutes. With the fault
(83 s), the STIL writing (about 40 s) and both SDF (about 40 s), these
targets add about 11.5 minutes to ``make signoff``, a sum of the parts
that was not timed as a whole. No replay came near 15 minutes.

The result lines::

  scan-fast: PASS, 42423 strobes, 0 misses, 343094 timing checks, 0 violations (none), 0 under reset before 0 ps
  sram-slow: PASS, 30905 strobes, 0 misses, 343097 timing checks, 0 violations (none), 0 under reset before 0 ps
  ring-slow: PASS, 212 strobes, 0 misses, 343097 timing checks, 0 violations (none), 728 under reset before 200000 ps

No hold violation was seen in shift at the fast corner, in either the scan
file (four loads of 1,183 shifts through all 16 chains) or the SRAM file. This agrees with
sign-off, whose worst hold slack at fast is +0.069 ns, on a BIST collar
path into a macro and not on a chain.

Violations under reset
----------------------

The ring file pulses ``clk`` and ``ring_clk`` at 5 ns in its first vector,
while it drives ``rst_n``, ``ring_rst_n`` and ``trst_n`` low from 0 ns
until 200 ns. The netlist starts from an unknown state, so the reset turns
register outputs from X to their reset values, and these changes reach
other registers within the last nanosecond before the first clock edge
does. At the slow corner that data
change came too close to the edge at 728 registers and clock gates:

.. list-table::
   :header-rows: 1

   * - Cell
     - Check
     - Count
     - Clock edge at the pin (ns)
     - Data change (ns)
   * - ``sg13g2_sdfrbpq_1``
     - setup
     - 718
     - 6.80 to 7.71
     - 6.65 to 7.45
   * - ``sg13g2_slgcp_1``
     - setup
     - 10
     - 6.80 to 7.13
     - 6.65 to 6.96

The largest shortfall was 113 ps, at
``u_ingest.g_lane[14].u_lane_rx.row_field_q[1]$_DFFE_PN0P_`` (edge at
7.434 ns, data at 7.199 ns, limit 0.348 ns). Eight of the registers are
among those with no reset (``pass_q`` of BIST collar 8, ``counters_q`` and
``half_state_q`` of the ring's core side). At the fast corner the reset
arrives early enough and none was seen.

These are not real. Every register with a reset is held in it until the
release at 200 ns, whatever the first edge took, and a register without
one holds no defined value until it is first written. A clock gate that
opens wrongly only clocks registers that are held in reset. The data
change runs through the registers' reset-to-output arcs, which static
timing does not propagate as data, so no timing path exists to read for
it. The rule that counts them apart is stated in the document "Test
program", section "Timed replay": a violation counts apart only when its
clock edge comes before the first release of any of the three resets, in
a file that has held all three low since its start. In the other three
files that window holds no clock edge, so every violation there would fail
the run.

SRAM read delay
---------------

The first SDF gave every SRAM read 1 ns at both corners. The macro's
Liberty has a read arc from ``A_CLK`` only, while its simulation model has
read paths from ``A_CLK`` and from ``A_BIST_CLK``. The wrapper puts both
pins on one clock net, and where two paths reach an output at the same
time the shorter delay is taken, so the model's unannotated 1 ns path from
``A_BIST_CLK`` won. A small bench with one macro showed the read data
1.0 ns after the edge with the first SDF and 6.449 ns after it once the
``A_BIST_CLK`` rows were added. ``scripts/sdf_bist_clock.py`` now copies
the ``A_CLK`` read rows to ``A_BIST_CLK`` in every SDF, after checking
that both pins of each macro are on one net.

.. list-table::
   :header-rows: 1

   * - SDF
     - Read delay in simulation, slow
     - ``mbist`` slow
     - ``sram`` slow
   * - Without ``A_BIST_CLK`` rows
     - 1.0 ns
     - PASS, 22 s
     - not run on the current file
   * - With them
     - 6.449 ns (``A_DOUT[0]`` of macro 0)
     - PASS, 23 s
     - PASS, 162 s

Static timing already covered the read, because it times ``A_DOUT`` from
the ``A_CLK`` arc on the same clock net.

Seen to fail
------------

``make timed-replay-fault`` wrote a copy of the slow SDF in which
``u_c2.g_lane[0].u_lane.g_bank.g_copy[0].bytes_q[155]$_DFF_PN0_`` (chain
3, stage 600) takes 45 ns from clock to output, longer than the 40 ns shift
period, and replayed the scan file with it. The target passed because the
replay failed::

  fault-link: FAIL, 42423 strobes, 592 misses, 343097 timing checks, 0 violations (none), 0 under reset before 0 ps
  timed-replay-fault: caught

It took 83 s. The first misses were on ``scan_out[3]`` from vector 1206 of
``chain_flush``, where the unload of the first load begins.
No timing check fired, because a bit that arrives 5 ns after the next
edge is simply a cycle late. The misses alone judge this fault.

The verdict itself was tried on two altered copies of the ``ring-slow``
log. With the reset window set to 0 ps it reported
``FAIL, ... 728 violations (setup=728)``, and with the simulator's
annotation line removed it reported that the annotation was missing and
failed.

A stale test program
--------------------

The STIL files that came with this build folder were written at 22:02,
before ``7_final.v`` (00:17). The ring and BIST files equal those written
from ``7_final.v``, but the scan and SRAM files do not. Replayed as they
were, the scan file gave 200 misses at the slow corner and the same 200
misses on cells without timing. All of them were in the unload of
``reset_capture`` on ``scan_out[1]`` and ``scan_out[3]``, at registers
that have no reset (``pass_q`` of the BIST collars, ``counters_q`` and
``half_state_q`` of the ring's core side), which the file expected low. The old
SRAM file had over 18,000 misses by pattern 25, when that run was stopped.
The files written from ``7_final.v`` pass. ``make signoff`` always writes
them again from the final netlist, but a copy of ``build/handoff/program``
must be taken together with the netlist that wrote it.

Not checked
-----------

* The timed runs start from an unknown state, as the other netlist
  checks do, and use one seed.
* The SDF has one value for each corner and no on-chip variation. The
  5% derates of sign-off are not in it.
* The simulator leaves 109 of 235,973 interconnect rows unapplied without
  calling them unresolved, and counts 16 infeasible pairs of negative
  limits. Neither was traced to its nets or cells.
* The fault target checks only a late chain link. No run was made with a
  shift clock faster than the constraints allow, or with a planted hold
  fault.
* The whole of ``make signoff`` was not run with these targets. The
  targets ran on their own on the record2 build folder.
