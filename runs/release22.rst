Release 2.2
===========

Release 2.2 is release 2.1 with two ways of losing data mended, laid out
again from synthesis in release 2.1's outline and with its pins. A clean
clone of ``36c8ed0``, whose build folder started empty, built the layout.
It moved to ``4f0f806`` (the record of excepted endpoints) before the
sign-offs, which changes no input of the layout.

A header granted with its lane's lane_start
-------------------------------------------

The header arbiter could grant a lane's header in the cycle in which the
lane registered its next ``lane_start``. The lane then went to its header
state and never saw the sequencer's answer a cycle later, so an
acceptance claimed the row and no release followed. A later copy of that
row in the same half was counted as a duplicate, and the row never
landed. The same loss followed when the ``lane_start`` met the acceptance
itself and the lane's previous half was closed, because the release was
judged on that half rather than on the one just accepted. The lane now
marks a grant that meets its ``lane_start``, takes the row and half of an
acceptance in the next cycle and releases the row at once. Other headers
are held back for the extra cycle, so that a copy whose header ends with
the ``lane_start`` finds the row free.

A BIST request cleared with axis_tready low
-------------------------------------------

A request that clears before the core has stopped takes the controller
from its quiet wait straight to the exit, and the data path restarts
while the streamer still waits for the host to take the presented beat
and the closing beat. The start pulse of the next half that finished C2
came while the streamer was not idle and was ignored, and the closing
beat's end of packet then freed that half. The streamer now holds a start
until it is idle, and only a packet that ends while streaming reports
its end to the sequencer. The restart time is unchanged.

``make race-checks`` (``tests/race``) runs eight parts with ``C2_LANES``
4 and 8. Each case 1 part runs two rounds, with lanes 3 and 12 served
last. The figures are the same for both lane counts:

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Part
     - Expected
     - RTL before the mend (``a46f5a6``)
     - Release 2.2
   * - ``service_h7``: header served in H+7, its lane's ``lane_start``
       in H+8
     - DUPLICATE_ROWS +7, MISSING_ROWS +61, row r as its copy
     - +8, +62, row r in 0 of 60 words
     - as expected
   * - ``service_h6_half1``: header served in H+6, sub-dataset in half 1
     - DUPLICATE_ROWS +6, MISSING_ROWS +61, row r as its copy
     - +7, +62, row r in 0 of 60 words
     - as expected
   * - ``service_h6``, ``service_waiting``: controls
     - as for H+7, with +6 and +8 duplicates
     - as expected
     - as expected
   * - ``bist_ready_late``, ``bist_ready_late_end``: ``axis_tready``
       raised 15,360 cycles after N+1's last byte (k 1,500 and 3,190)
     - beat k, one closing beat, N+1's 3,840 beats, SUBDATASETS_OUT +2
     - no beat of N+1, SUBDATASETS_OUT +1
     - as expected
   * - ``bist_ready_before_clear``, ``bist_ready_in_c2``: ``axis_tready``
       raised before the clear and in N+1's C2
     - as above
     - as expected
     - as expected

The BIST parts also read STATUS a quarter into N+1's packet, which must
show its half streaming. That read was added after a planted fault
(``done_on_closing_beat``, the closing beat's end of packet freeing the
half) passed the first form of the bench. Four sign-off faults plant each
cause back, and each was seen to fail its race part or the streamer's
unit bench before the release run.

Layout
------

The flow is release 2.1's, and the first layout of the mended RTL met
every target, so no probe layouts were needed. ``make gds`` built it from
synthesis in 11 minutes with 8 threads (run ``r22a``). The scan stitching
gave 16 chains of 1,188 to 1,189 flops with three lockup latches, against
1,187 to 1,188 with four in release 2.1. The own skew check read 0.560 ns
against 0.6 ns (release 2.1 0.574 ns), and sign-off's ``slack``,
``clocks`` and ``electrical`` checks at 140 MHz passed on it (run
``r22a-slack``, setup +0.086 ns, hold +0.091 ns).

``signoff run ... --record --only exceptions`` for both grades on that
layout (run ``record22``) wrote 39,048 excepted endpoints into
``runs/signoff.csv`` (``4f0f806``), 28 more than release 2.1, for the new
registers of the lanes and the streamer under the reset and scan
exceptions.

Release run
-----------

A clean clone of ``36c8ed0``, whose build folder started empty, built the
layout with ``make gds`` (11 minutes) and ``make views`` (2 minutes). Its
DEF has the working build's MD5 (``f739f4ff84276574``), and its GDS
differs from the working build's only in the 220 time stamps of its
library and structure records. The clone then moved to ``4f0f806``, which
changes no input of the layout, and ran the following while the kit's
extra DRC rules ran on the working build's identical layout:

* ``make own-checks`` (26 minutes), beside the first sign-off, all passed.
* ``make signoff-run-yardarm_dsb_140 SIGNOFF_RUN=release
  SIGNOFF_FLAGS="--release -j 8"`` (about 45 minutes).
* ``make signoff-run-yardarm_dsb SIGNOFF_RUN=release
  SIGNOFF_FLAGS="--release -j 6"``, started when the own checks ended.

::

  check: skew PASS, worst 0.560 ns against 0.6 ns
  check: hold buffers of 7_final: 5406 cells, 42903 um2 of 1898621 um2 cell area, 2.26% against 10.0%
  scan-fast: PASS, 42651 strobes, 0 misses, 344703 timing checks, 0 violations (none), 0 while settling in the first 20000 ps
  sram-fast: PASS, 30911 strobes, 0 misses, 344703 timing checks, 0 violations (none), 0 while settling in the first 20000 ps
  check: shift capture PASS, 151 capture paths from clk into ring_clk timed in shift
  equivalence-final-fault: PASS, the check failed as expected
  close-checks: PASS
  race-checks: PASS
  SIGNOFF PASS yardarm_dsb_140: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS yardarm_dsb: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, 140 MHz
     - Release 2.2, 140 MHz
     - Release 2.2, 115 MHz
   * - Setup slack, slow corner
     - +0.043 ns (macro 3's read)
     - +0.086 ns (macro 0's read into its capture register)
     - +1.481 ns (output to ``scan_out[13]``; macro 0's read +1.639 ns)
   * - Hold slack, fast corner
     - +0.077 ns
     - +0.091 ns (a C2 lane 1 bank register into the scan input of a
       lane 0 bank register)
     - +0.091 ns
   * - Power over the C2 window, IR drop on VDD
     - 151.8 mW, 0.62%
     - 149.4 mW, 0.64% (7.70 mV; VSS 0.61%)
     - 122.7 mW, 0.53% (6.32 mV)
   * - Coverage of lines and branches
     - 98.9%, 98.4%
     - 98.8%, 98.3%
     - 98.8%, 98.2%
   * - Mutants, all and control (survivors 3, 14 and 28)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Faults, record
     - 25 of 25, 25 of 25
     - 29 of 29, 25 of 25
     - 29 of 29, 25 of 25

``make handoff`` in the same clone wrote 23 files whose manifest names
``4f0f806`` (2 minutes). ``make compare-release`` against release 2.1's
hand-off, built from ``ebfad06``, gives an identical abstract, the MBIST
and ring STIL files identical, the scan and SRAM files and all 16 chains
changed, and timing tables moved in every model
(``runs/release22_compare.txt``).

Other runs
----------

In the working tree, with the same RTL, ``make tap-fault-seeds`` caught
the 13 TAP faults with seeds 1 to 3 (39 of 39, 10 minutes). ``make unit``
passed every unit testbench but ``dsb_ring_node`` at 7.142 ns and at
8.695 ns, which fails on the RTL assertion ``tap_command_held`` as in
release 2.1.

``signoff run signoff/yardarm_dsb_140_stream_window.toml --only power,ir
-j 2`` on the release layout (run ``stream22``, 1,154 s) gave 84.8 mW over
the stream window, with 0.46% (5.51 mV) on VDD and 0.42% on VSS. A dry
run of ``.ci/run`` in a clean clone of ``1961ce8`` with no home folder
passed in 21 minutes.

The kit's extra DRC rules, after the release
--------------------------------------------

The first two runs of the kit's extra DRC rules on this layout gave no
result. The run on the working build's identical layout
(``drc_extra16``) was ended by the kernel for memory beside the release
runs after 2,695 s. A second run in the release clone (``drc_extra17``),
with nothing heavy beside it after the first hour, was stopped unfinished
after 3 h 20 min of the extra deck, which the command then ran as one flat
deck on one core (about 9.8 GB), so that the release could land.

A third run (``drc_extra18``) ran in a clean clone at ``4f0f806`` whose
build folder holds the release layout (DEF MD5 ``f739f4ff84276574``),
with nothing else heavy on the machine but one dry CI run in its first
21 minutes::

  signoff run signoff/yardarm_dsb_140_extra_rules.toml --only drc -j 4 \
      --out build/signoff/drc_extra18

The command now splits the extra deck into six parts and ran them four at
a time. The parts' logs give 743 s to 6,415 s each and 1.9 GB to 6.0 GB
of memory; the longest two were the last to end, after 1 h 35 min and
1 h 47 min. Its report::

  PASS  drc          3 of 3 items passed, 6793 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

and its ``deck`` item reads "ran 862 KLayout rules" (590 in the release
runs, which leave the extra rules out). Each of its nine marker files
(front, back, wells and the six extra parts) holds no item.

The layout is the same for the 140 MHz and 115 MHz grades, so this result
holds for both. Density was not checked: the GDS has no metal fill.

Timed replays with seeds 2 and 3, after the release
---------------------------------------------------

In the same clone, after ``drc_extra18``, ``make timed-replays`` ran with
``NETLIST_SIM_SEED=2`` and then ``3`` (run ``replays23``, about 15 and 11
minutes). Each gave the eight summary lines of the release's own checks
(seed 1) character for character, for example::

  scan-slow: PASS, 42651 strobes, 0 misses, 344705 timing checks, 0 violations (none), 0 while settling in the first 20000 ps
  sram-fast: PASS, 30911 strobes, 0 misses, 344703 timing checks, 0 violations (none), 0 while settling in the first 20000 ps

The test program that the target wrote again on the way has the SHA-256
sums of the hand-off's ``MANIFEST`` for all four STIL files.
