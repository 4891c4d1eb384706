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

Then ``make timed-replays timed-replay-fault`` ran twice with
``NETLIST=build/flow/7_final.v``, seed 1 and 4 simulator threads. The
first run replayed the files as they were, under a pass rule that counted
violations under reset apart. The second ran after the fix described
below, with every violation failing the run. Both times the STIL files
were written again from ``7_final.v`` by the targets ``test-program`` and
``sram-patterns``, as ``make signoff`` does. The second call named the two
SDF, ``7_final.v`` and the chain definition with make's ``-o``, because
a dry run without them planned every layout stage again from the stamps,
and this copy of the layout was not to be rebuilt.

Results
-------

Every replay of the second run passed with no miss and no violation:

.. list-table::
   :header-rows: 1

   * - Corner
     - File
     - Strobes
     - Misses
     - Timing checks
     - Violations
     - Time (s)
   * - slow
     - ``yardarm_dsb_scan.stil``
     - 42,423
     - 0
     - 343,097
     - 0
     - 105
   * - slow
     - ``yardarm_dsb_mbist.stil``
     - 5,543
     - 0
     - 343,097
     - 0
     - 20
   * - slow
     - ``yardarm_dsb_ring.stil``
     - 212
     - 0
     - 343,097
     - 0
     - 5
   * - slow
     - ``yardarm_dsb_sram.stil``
     - 30,905
     - 0
     - 343,097
     - 0
     - 213
   * - fast
     - ``yardarm_dsb_scan.stil``
     - 42,423
     - 0
     - 343,094
     - 0
     - 108
   * - fast
     - ``yardarm_dsb_mbist.stil``
     - 5,543
     - 0
     - 343,094
     - 0
     - 21
   * - fast
     - ``yardarm_dsb_ring.stil``
     - 212
     - 0
     - 343,094
     - 0
     - 2
   * - fast
     - ``yardarm_dsb_sram.stil``
     - 30,905
     - 0
     - 343,094
     - 0
     - 246

"Timing checks" is the number of SDF timing-check rows applied to the
netlist (setup, hold, recovery, removal and width). The fast SDF has three
fewer, which were not traced. Every one of the 89,383 cells was matched
and every instance fully annotated. The times are the simulator's wall
time for each replay, so the eight take 12 minutes. They ran 30 to 70%
longer than in the first run (scan-slow 81 s, sram-fast 147 s), and the
cause was not traced. The whole call, with the STIL writing and the fault
(117 s) but without the SDF, took 893 s. With both SDF (about 40 s) these
targets add about 15.5 minutes to ``make signoff``, a sum that was not
timed as a whole. No replay came near 15 minutes.

The result lines of the second run::

  ring-slow: PASS, 212 strobes, 0 misses, 343097 timing checks, 0 violations (none)
  scan-fast: PASS, 42423 strobes, 0 misses, 343094 timing checks, 0 violations (none)
  sram-slow: PASS, 30905 strobes, 0 misses, 343097 timing checks, 0 violations (none)

No hold violation was seen in shift at the fast corner, in either the scan
file (four loads of 1,183 shifts through all 16 chains) or the SRAM file.
This agrees with sign-off, whose worst hold slack at fast is +0.069 ns, on
a BIST collar path into a macro and not on a chain.

Violations at the first clock edge
----------------------------------

In the first run the ring file pulsed ``clk`` and ``ring_clk`` at 5 ns of
its first vector, while it drove ``rst_n``, ``ring_rst_n`` and ``trst_n``
low from 0 ns of the same vector. The netlist starts from an unknown
state, so the reset turns register outputs from X to their reset values,
and these changes reached other registers within the last nanosecond
before the first clock edge did. At the slow corner that data change came
too close to the edge at 728 registers and clock gates:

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
7.434 ns, data at 7.199 ns, limit 0.348 ns). Eight of the registers have
no reset (``pass_q`` of BIST collar 8, ``counters_q`` and ``half_state_q``
of the ring's core side). At the fast corner the reset arrived early
enough and none was seen. The first lines of the violation table of
``ring-slow``::

  t  instance  cell  check  t_ref  t_event  limit  short_by
  6653  stil_replay_tb.dut.u_buffer.g_write[1].u_write_gate.u_cell  sg13g2_slgcp_1  $setup  6801  6653  170  22
  6653  stil_replay_tb.dut.u_c1.u_patch.u_data_gate.u_cell  sg13g2_slgcp_1  $setup  6812  6653  176  17

The data change runs through the registers' reset-to-output arcs, which
static timing does not propagate as data, so sign-off has no path to show
for it. The first run passed the file only because its pass rule counted
a violation apart when its clock edge came before the first release of a
reset in a file that had held all three low from its start.

The cause is in the file and not in the block. A tester applies the
resets after power-up with the clocks still, and the other three files had
the same opening in a milder form: each pulsed ``tck`` in its first
vector, 25 ns after ``trst_n`` fell, and the BIST file also pulsed
``ring_clk`` at 5 ns with all three resets just asserted. Every file now
opens with one ``tap`` vector in which ``clk``, ``ring_clk`` and ``tck``
are stopped and the three resets are low, so the first clock edge comes
55 ns after the resets are asserted (``clk`` and ``ring_clk`` in the ring
file, ``ring_clk`` in the BIST file) or 75 ns after (``tck`` in the scan
and SRAM files). The scan and SRAM files release ``rst_n`` and
``ring_rst_n`` together with ``trst_n``, where they had held them high
from the start. The rule that counted violations apart was removed from
the verdict and the testbench, so every violation now fails a replay.

.. list-table::
   :header-rows: 1

   * - Replay
     - Violations before
     - Violations after
   * - ``ring-slow``
     - 728 (setup), counted apart
     - 0
   * - The other seven
     - 0
     - 0

The power-up vector adds one ``tap`` vector to each file (two to the scan
file, whose patterns each start from it) and no strobe. The untimed
replays on the same netlist passed with the new files
(``make program-replay program-faults NETLIST=build/flow/7_final.v``, 36 s):

.. list-table::
   :header-rows: 1

   * - File
     - Vectors before
     - Vectors after
     - Strobes
     - Misses
   * - ``yardarm_dsb_scan.stil``
     - 4,779
     - 4,781
     - 42,423
     - 0
   * - ``yardarm_dsb_mbist.stil``
     - 5,432
     - 5,433
     - 5,543
     - 0
   * - ``yardarm_dsb_ring.stil``
     - 137
     - 138
     - 212
     - 0

The three planted faults of ``program-faults`` were caught with the same
misses as before (591, 3 and 1). ``make sram-replay sram-faults
NETLIST=build/flow/7_final.v`` passed the new SRAM file with 0 misses in
30,905 strobes and caught all four stuck pins of macro 11 (9, 29, 32 and
1,856 misses), in 113 s. ``make program-self-test`` passed its five tests.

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

  fault-link: FAIL, 42423 strobes, 591 misses, 343097 timing checks, 0 violations (none)
  timed-replay-fault: caught

It took 117 s. The first misses were on ``scan_out[3]`` from vector 1207
of ``chain_flush``, where the unload of the first load begins (vector 1206
and 592 misses in the first run, before the power-up vector). No timing
check fired, because a bit that arrives 5 ns after the next edge is simply
a cycle late. The misses alone judge this fault.

The strict verdict was tried on copies of the first run's logs, outside
the flow. The ``ring-slow`` log and violation table of the first run, with
their 728 violations, gave::

  before-ring-slow: FAIL, 212 strobes, 0 misses, 343097 timing checks, 728 violations (setup=728)

The ``ring-fast`` log of the first run passed, and failed with "the
annotation, the replay's count or the check report is missing" once its
violation table was emptied or removed. In the first run the old verdict
had also failed on a log without the simulator's annotation line.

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
* No replay puts a clock edge in the first vector any more, so the strict
  rule was only seen to fail on the first run's logs and not on a fresh
  replay.
* Nothing checks that a file opens with the power-up vector. A file
  written without it fails only if its timed replay shows a violation.
* The whole of ``make signoff`` was not run with these targets. The
  targets ran on their own on the record2 build folder.
