Mutant survivors of the release sign-off
========================================

The mutant check of the release sign-off caught 26 of the 30 mutants that
it drew over all modules and 18 of the 20 in control logic, so six
survived. Each survivor was traced to the ports and registers of the
Yardarm-DSB interface. Three change behaviour that the interface requires,
and the new ``cutoffs`` run of the top-level testbench now fails on each of
them. Two cannot change any output. The last one changes only the order in
which the header arbiter serves lanes, which the interface leaves open.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Outcome
   * - 3
     - ``dsb_buffer.sv:115``, bit 1 of the half 0 write row stuck at 1 in
       ``st_read_conflict``
     - equivalent, because no half is written while the streamer reads it
   * - 22
     - ``dsb_tap.sv:286``, the load condition of ``ring_rdata_q`` stuck at 1
     - killed by ``cutoffs``, TAP result over ``ring_rst_n``
   * - 23
     - ``dsb_ingest_arbiter.sv:19``, ``request[4]`` stuck at 0 in
       ``above_last`` of the header arbiter
     - open, because it changes only the service order of pending headers
   * - 28
     - ``dsb_clock_gate.sv:9``, clock inverted at the gate of C1 queue
       entry 14
     - equivalent, because the entry loads the same value half a cycle
       early
   * - 98
     - ``dsb_lane_rx.sv:205``, the load condition of ``row_number_q`` in
       lane 4 stuck at 1
     - killed by ``cutoffs``, sixteen pairs cut in one cycle
   * - 103
     - ``dsb_ring_node.sv:240``, the transfer condition inverted for
       ``half_state_copy_q``
     - killed by ``cutoffs``, STATUS after a long ``ring_rst_n``

The cutoffs run
---------------

The run has three parts, each written from the interface description.

Sixteen pairs cut in one cycle. Every lane starts a pair, lane 4 forty
cycles after the others, so its header is the last one served. A new
``lane_start`` on all sixteen lanes in one cycle then cuts every pair, and
a later copy of each cut row follows one slot after. Section Track lanes
requires that a later copy of an abandoned row is accepted as a first
copy, so all 32 rows land with no duplicate. The sixteen releases queue at
the header arbiter, and lane 4 is served last, 16 cycles after its cut.
By then its next header has brought a new row number. Mutant 98 takes the
row number from every header byte rather than at acceptance, so its
release names the new row, the cut row stays claimed, and its later copy
is counted as a duplicate.

TAP result over ``ring_rst_n``. A TAP read of SCRATCH finishes, then
``ring_rst_n`` is pulsed at its minimum length. Section Clocks and resets
keeps the TAP out of the ring node's reset, and section TAP gives the
result of the access that the last Update-DR started, so the next
Capture-DR must still show the value read. Mutant 22 copies the node's
read data in every ``tck`` cycle and shows the node's reset value of 0.

STATUS after a long ``ring_rst_n``. ``ring_rst_n`` is held low from the
time a half is filling until the idle rule has closed it, about 870
``ring_clk`` cycles. Section Register ring allows a STATUS read to be at
most 16 ``ring_clk`` cycles old, so the first frame after the reset must
read the reset value of 0 or the present state, never the filling half.
Mutant 103 loads the copy from the core's last snapshot whenever no
transfer completes, so the first frame reads the snapshot from before the
reset.

Each kill was checked by planting the mutation by hand in a scratch copy
of the RTL, outside the repository, and running ``+test=cutoffs`` in the
four-state simulator from a random start state. Every mutant failed and
the clean RTL passed. The first misses were:

.. code-block:: text

   mutant 98   MISS cutoffs cut pairs: DUPLICATE_ROWS expected 0, got 1
               MISS cutoffs cut pairs: MISSING_ROWS expected 32, got 33
   mutant 22   MISS cutoffs: TAP read of SCRATCH returned 0x840000 after ring_rst_n, expected 0x8482ff
   mutant 103  MISS cutoffs: first STATUS after a long ring_rst_n read 0x0010, as before the reset

In the sign-off's Verilator bench the run takes 0.56 s of the ten runs'
12.5 s.

Equivalent mutants
------------------

Mutant 3 acts only when the streamer issues a read of a half in the same
cycle as a write to that half. The streamer reads only a streaming half,
and nothing writes one. Ingest writes only a filling half, since a lane
drops its held word when its half closes and the write port empties in
the cycle after. C1 finishes every patch of a half before C2 starts on
it, and C2 writes every patch before the stream starts. The conflict term
is therefore always 0 while the streamer reads. A probe that reported
every such cycle stayed silent in all ten runs on the clean RTL, and the
same probe aimed at writes to the other half reported them in the
workload run.

Mutant 28 inverts the clock of one C1 queue entry. Its enable and data
come from rising-edge registers and are stable through the cycle, so the
entry loads at the falling edge the value that the clean gate loads at
the next rising edge. The queue reads an entry only at rising edges and
never in the cycle in which it is written, because a push to the head
entry happens only when the queue is empty. In test mode the gate is open
and the same holds edge by edge. The RTL has no scan chain, and the chain
order of the netlist is checked by the netlist shift test. Every run also
passed with the mutation planted.

Open item
---------

Mutant 23 leaves lane 4 out of the lanes above the last grant, so lane 4
is served after higher lanes that request with it. No assertion of the
lane receivers fired in any run with it planted. Section Track lanes says only
that headers arriving in one cycle are served one at a time. It gives no
order, and the order is the only thing that changes. A later copy that
meets lane 4's release at the arbiter could be counted as a duplicate,
but only if other lanes kept the arbiter busy for the 24 cycles that a
later header takes to arrive. No such burst was built, because it would
rest on the header pipeline's cycle timing. The mutant passed every run.
A test needs the interface to state the service order of headers, or the
mutant can be accepted as one that the bars allow for.

Result
------

The mutant check ran again with ``signoff run signoff/yardarm_dsb.toml
--only design,bench,mutants -j 4`` on the RTL of the release and the
testbench with the new run. It drew the same mutants, and the ``cutoffs``
run caught 22, 98 and 103. Mutants 3, 23 and 28 still survive, as
described above.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 605 s
     all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release sign-off
     - This run
   * - Mutants caught, over all modules
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - Bench runs, Verilator wall time
     - 9, about 12 s
     - 10, 12.5 s

Only the function checks ran. Coverage, the gate-level runs and every
later check were not run on the new testbench. The sign-off command draws
the mutants from the RTL, so later edits to the RTL can bring in other
mutants.

After the reset and header fixes
--------------------------------

The whole sign-off run ``main1`` of the fixed RTL (the reset handshake
fixes, the header release fix, the reset sweeps and the abandoned-pair
case) drew mutants from the changed RTL. It caught 27 of 30 over all
modules and 19 of 20 in control logic.

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Outcome
   * - 3
     - ``dsb_buffer.sv:115``, as before
     - equivalent, as above
   * - 24
     - ``dsb_ingest_arbiter.sv:19``, the same mutation as 23 above
     - open, as above
   * - 28
     - ``dsb_clock_gate.sv:9``, as before
     - equivalent, as above
   * - 111
     - ``dsb_tap.sv:246``, ``!tap_reset`` stuck at 0 in
       ``ring_issue_update``
     - open, no test written

Mutant 111 comes from the TAP command fix. It never issues an access in
the ``tck`` cycle of Update-DR. That cycle then sets ``ring_start_q``, and
the next cycle issues the access through ``ring_issue_waiting`` from the
command registers, which Update-DR loaded with the same bits. The access
is therefore made with the right command one ``tck`` cycle later. This was
found by reading the RTL and was not simulated. The interface bounds an
access at 4 ``tck`` and 4 ``ring_clk`` cycles after Update-DR. Whether the
later issue breaks that bound when Capture-DR comes at the smallest
spacing was not tested, so the mutant stays open.

Service order and access latency
--------------------------------

Mutants 24 and 111 change only behaviour that the interface left open or
bounded loosely. The interface now states both exactly, and a new part of
an existing run checks each statement. Each expected outcome in the bench
comes from the interface text.

Header service order. Section Track lanes now gives the order in which the
header arbiter serves waiting headers, one a cycle: the waiting lane with
the lowest number above the lane served last, else the lowest waiting
lane, with lane 15 counted as served last after ``rst_n``. Section
Sub-datasets and halves and the table under Where requests meet give the
outcome for two lanes that present headers for one row in one cycle: the
copy from the lane served first lands and the other is a duplicate. The
``headers`` run now ends with a ``rst_n`` pulse and four such cases:
lanes 10 and 6 right after the reset, lanes 9 and 4 after lane 2 was
served alone, lanes 3 and 14 after lane 12, and lanes 11 and 1 after lane
13. In each case the copy that the rule serves first carries 1, 2, 4 or 8
bytes that C1 corrects and the other copy is clean, so
C1_CORRECTED_BYTES must read 15 and each missing bit names the case that
failed. The stream alone could not tell, since C1 makes both copies the
same row. Mutant 24 serves lane 9 before lane 4 in the second case.

TAP access latency. The latency from Update-DR to the first Capture-DR
that shows done was measured on the clean RTL in the four-state
simulator, with a scratch copy of the bench outside the repository. It
counts ``tck`` cycles from the edge that leaves Update-DR to the edge
that leaves Capture-DR. Every access was loaded by a full scan, with the
ring idle and the node out of reset. For each spacing from 3 to 8 cycles,
160 accesses moved ``ring_clk`` on by 0.25 ns each, so that its rising
edge fell from 0.05 to 39.8 ns after the update edge. The same was run
with mutant 111 planted.

.. list-table:: Phases in which Capture-DR showed done, of 160
   :header-rows: 1

   * - Spacing (``tck`` cycles)
     - Clean RTL
     - Mutant 111
   * - 3 and 4
     - 0
     - 0
   * - 5
     - 80 (``ring_clk`` rising 0 to 20 ns after the update edge)
     - 0
   * - 6
     - 160
     - 80 (``ring_clk`` rising 10 to 30 ns after the update edge)
   * - 7 and 8
     - 160
     - 160

The clean worst case is 6 ``tck`` cycles and the mutant's is 7. The old
bound of 4 ``tck`` and 4 ``ring_clk`` cycles (360 ns, so 8 ``tck`` cycles)
covered both. Section TAP now states that Capture-DR shows the access done
when its edge comes more than 3 ``tck`` cycles plus 3 ``ring_clk`` cycles
after the edge that leaves Update-DR, which is 6 cycles at the rated
clocks. The node answers the request at the third ``ring_clk`` edge after
the update edge, and the TAP sets done at the third ``tck`` edge after the
answer, which a Capture-DR at the next ``tck`` edge shows, so the bound
holds at any ratio of the two clocks. This was read from the RTL, and only
the rated clocks were simulated. The statement excludes a ring frame
served during the access. The ``tap`` run now captures each RING result at
exactly that bound in the scan that loads the next command, over 80
accesses that move ``ring_clk`` on by 0.5 ns each, with reads, writes and
an unknown address.

Each new part was run with the mutant planted by hand in a scratch copy
of the RTL outside the repository, with ``make sim-headers`` and ``make
sim-tap`` in the four-state simulator (seed 1, random start state), and
with ``signoff run signoff/yardarm_dsb.toml --only design,bench`` in the
sign-off's Verilator bench. Each mutant failed its run in both. In the
Verilator bench every other run passed with the mutant planted, and the
four-state simulator ran only the failing run on each mutant. The clean
RTL passed all eleven runs in both. The first misses were the same in
both simulators:

.. code-block:: text

   mutant 24   MISS headers order: after lane 2, lane 4 was not served before lane 9
               MISS headers order: C1_CORRECTED_BYTES expected 15, got 13
   mutant 111  MISS tap latency: done = 0 at Capture-DR 6 tck cycles after Update-DR in 40 of 80 phases, first with ring_clk rising 30.30 ns after the update edge

.. list-table:: Verilator run time, best of three on a shared machine
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``headers``
     - 2.30 s
     - 2.54 s
   * - ``tap``
     - 0.64 s
     - 1.41 s

The mutant check then ran with ``signoff run signoff/yardarm_dsb.toml
--only design,bench,mutants -j 4`` on the unchanged RTL and the new
testbench. It drew mutants 3, 24, 28 and 111 at the same places as
``main1``, caught 24 in the ``headers`` run and 111 in the ``tap`` run,
and left 3 and 28, which are equivalent as described above.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 349 s
   PASS  mutants      2 of 2 items passed, 842 s
     all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Coverage, the gate-level runs and every later check were not run on the
new testbench. No run measures a TAP access that meets a ring frame
served by the node, which the bound leaves out.

The bound was later simulated at five ratios of the clocks, at the ends of
the clock ranges that the interface now gives, and held at each of them
(run record "TAP access latency across clock ratios"). The reading above,
that it holds at any ratio, is true only within those ranges. With a
``ring_clk`` period above about 8.3 ``tck`` periods, outside those ranges,
an Update-DR can come before the previous access's handshake is back at
rest, and the access then issues late.

After the BIST result fix
-------------------------

The BIST result fix (design review DR-22) changed ``dsb_mbist_collar``
and ``dsb_tap``, so the whole sign-off run ``record2`` (``runs/record2.rst``)
drew mutants from changed RTL. It caught 27 of 30 over all modules and 20
of 20 in control logic. Mutants 24 and 111 of the earlier draw are gone
from this one. Survivors 3 and 28 are the ones described above, at the
same places.

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   survivor 11 (all): rtl/dsb_mbist_collar.sv:31: u_mbist.g_collar[0].u_collar.data_q stuck at 0

Mutant 11 holds the data bit of the BIST collar of macro 0 at 0. The
collar writes that bit to every bit of the word and also compares the read
data against it, so with the mutant March C- writes and expects only
zeros on macro 0. With a fault-free macro every read matches, the pass
bit stays set, and no port of the block differs: the data path restarts
empty after BIST, so no stream or counter reads what BIST left in the
macro. The testbench uses the kit's fault-free SRAM model and may not
reach inside the design, so no run of the sign-off bench can kill it.

What the mutant breaks is the detection of a bit held at 0. The own run
``make rtl-mbist-fault MBIST_FAULT_MACRO=0`` runs the netlist BIST bench
on the RTL with bit 37 of macro 0 forced to 0 at the macro's output. The
clean RTL reports macro 0 failed (register 0x3fffa after the request
clears). With the mutation planted by hand in a scratch copy of the RTL,
outside the repository, in every collar (a superset of the mutant, which
touches collar 0 only), the run fails:

.. code-block:: text

   MISS pass bits 0xffff, expected 0xfffe
   MISS MBIST register reads 0x3fffe after the request cleared

So the mutant is killed by that run, not by the sign-off's mutant check,
which counts it as a survivor. The same faulty-macro run on the final
netlist (``make netlist-mbist-fault``, macro 5) is one of the own checks
of ``make signoff``.

Faulty macros in the sign-off bench
-----------------------------------

Mutant 11 survived because every BIST run of the sign-off bench met
fault-free macros, and a collar that writes and expects only zeros passes
a fault-free macro. The bench may not reach inside the design, so the
fault now comes from the macro's model. Sign-off takes the testbench's
own model of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``tb/dsb_sram_model.sv``,
listed under ``[[macro]]``), which behaves as the kit's model until a
plusarg plants a fault in one macro. The new run ``mbist_faults`` plants a
data bit stuck at 0 in macro 0, a data bit stuck at 1 in macro 11, an
address bit held at 0 in macro 6 and a cell that cannot rise in macro 13,
and expects pass bits 0xD7BE (section Faults found by March C- of the test
program). Macro 0 is collar 0's, so the mutant makes the collar miss the
stuck bit.

The run was checked to fail on two bad inputs in scratch copies of the
RTL outside the repository, in the four-state simulator (seed 1, random
start state). With every collar ignoring bit 37, which is the planted
fault ``collar_ignores_bit`` of the sign-off configuration, and with
mutant 11 planted by hand (``data_q`` of collar 0 held at 0), the run gave
the same misses:

.. code-block:: text

   MISS mbist_faults: first run, pass bits 0xd7bf, expected 0xd7be
   MISS mbist_faults: MBIST register reads 0x35efe after the request cleared
   MISS mbist_faults: second run, pass bits 0xd7bf, expected 0xd7be
   MISS mbist_faults: MBIST register reads 0x35efe after the second run

The sign-off run of the function checks, ``signoff run
signoff/yardarm_dsb.toml --only lock,design,bench,coverage,mutants -j 4``,
drew the same mutants as ``record2``. The new run caught mutant 11, and
only mutants 3 and 28 survive (see the sections on them below):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 761 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 1451 s
     all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   11,all,caught,"test=mbist_faults,sram_stuck_at_0=0_37,...",rtl/dsb_mbist_collar.sv:31: u_mbist.g_collar[0].u_collar.data_q stuck at 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``record2``
     - This run
   * - Mutants caught, over all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 98.6% (2,027 of 2,055)
     - 98.7% (2,029 of 2,055)
   * - Branches covered
     - 98.0% (892 of 910)
     - 98.1% (893 of 910)
   * - Bench runs
     - 11
     - 12, the most that sign-off allows

The run takes 0.44 s in the sign-off's Verilator bench. Its name in the
bench's items is its plusargs cut at 100 characters, so the fault entry
names the bench check rather than the run.

The sign-off faults check was run on the new fault alone, through a
scratch configuration outside the repository that includes the block's
files and only that ``[[fault]]`` (``--only faults -j 2``, 509 s). The
clean copy passed and the copy with the patch failed in the new run:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 509 s
   collar_ignores_bit: caught by bench:run/test=mbist_faults,...: BENCH FAIL

The 13 earlier faults were not run again with the new SRAM model. Every
bench run passed with it in the function checks above, but whether each
earlier fault is still caught was not checked.

Mutant 28 and the equivalence check
-----------------------------------

Mutant 28 is not equivalent in the sense used above. Inverting the clock
into the gate of C1 queue entry 14 makes the entry load at the falling
edge of ``clk``, half a period (4.35 ns) before the clean entry. In a
zero-delay simulation the entry's enable and data are stable through the
cycle, so it ends each cycle with the same value, and no bench of that
kind can see the change. In a layout the path into the entry has half a
period for setup and a hold check against the falling edge. The mutation
is a timing change, and the equivalence check of a netlist is where the
flow must reject it.

``make equivalence-mutant28`` plants the mutation with
``tests/mutants/28_queue_entry_clock_inverted.patch`` on a copy of the RTL
in ``build/flow/mutants/28/src``, synthesizes it with the project's
synthesis script, and runs the same recipe as ``make equivalence`` with
that netlist against the clean RTL. The netlist has an inverter
(``u_c1.u_queue.g_entry[14].u_gate._03_``) in front of the gate's clock
pin. The target then runs the recipe on the clean synthesized netlist.
It passes when the clean netlist passes and the mutant's run ends with a
difference (exit 1) or with no answer because no relation between the
registers of the two designs was found (exit 2). A refused job or a
crash fails it.

The run ``equiv1`` (on the copy of the ``record2`` build) ran
``make -o build/flow/synth/yardarm_dsb.v equivalence-mutant28 THREADS=4``,
which gave the results below. The checker's own lines are in the tools folder's log
excerpts (Equivalence runs, section Mutants).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Wall time
     - Peak memory
   * - Synthesized with mutant 28
     - no answer (exit 2), no relation between the registers found
     - 941 s
     - 2,741 MB
   * - Synthesized from the clean RTL
     - proved equal (exit 0), 5,291 of 5,291 compare points
     - 21 s
     - 1,814 MB

.. code-block:: text

   equivalence: exit 2 after 941 s
   equivalence: exit 0 after 21 s
   equivalence-mutant28 clean netlist: PASS
   equivalence-mutant28: PASS, the flow's check rejects the mutant netlist and passes the clean one

The whole target took 977 s with synthesis. An earlier run of the same
target, before its synthesis step became the shared recipe, gave the same
results in 976 s. The flow's own check rejects
the netlist, because only exit 0 passes, but the checker gives no answer
rather than a difference, and it does not name the entry. Its first pass
on the synthesis stages left 81,331 compare points undecided, against
none on the clean netlist. A zero-delay comparison cannot show a
difference that may not exist at zero delay, so no answer is the
expected end. Sign-off's mutant check still counts mutant 28 as a
survivor, and only a check of a netlist built from the mutated RTL
rejects it.

Mutant 3 and the equivalence check
----------------------------------

Mutant 3 was argued equivalent above by reading and a probe.
``make equivalence-mutant3`` tries to prove it with the equivalence
checker. It plants ``tests/mutants/3_st_read_conflict_row_bit.patch`` on
a copy of the RTL in ``build/flow/mutants/3/src`` and runs two jobs, both
with ``scan_en`` at 0 and the project's resets held for two cycles:

1. ``dsb_buffer`` alone, the clean RTL's reference against the planted
   module synthesized alone, with ``clk`` and ``rst_n``. Its 5,824
   compare points are the outputs, the register inputs and the macro
   pins, and its inputs are free.
2. The whole design, synthesized from the planted copy with the project's
   synthesis script, against the clean RTL, with the same recipe as
   ``make equivalence``.

The target passes only when the second job proves the design equal
(exit 0). Both candidates are synthesized because the checker does not
read the planted RTL as a candidate. On the run ``equiv1``,
``make equivalence-mutant3 THREADS=4`` failed:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Wall time
     - Peak memory
   * - ``dsb_buffer``
     - not equal (exit 1), ``st_rd_ready`` differs in frame 5 of the trace
     - 3 s
     - 216 MB
   * - Whole design
     - no answer (exit 2), no relation between the registers found
     - 954 s
     - 2,944 MB

.. code-block:: text

   equivalence: exit 1 after 3 s
   equivalence: exit 2 after 954 s
   equivalence-mutant3: dsb_buffer exit 1, whole design exit 2
   equivalence-mutant3: FAIL (exit 2)

The whole target took 974 s. The module differs, as expected, because
its free inputs can present a streamer read of half 0 in the cycle of a
write to half 0, which is where the mutant acts. Whether the whole design
can reach that cycle needs an invariant over the sequencer's half states,
ingest, C1, C2 and the streamer, and the checker found none within its
budget. No reachable case was found either, by the checker or by the
probe described above, so no test could be written.

Mutant 3 therefore stays a survivor. It is not proved equivalent, the
checker gave no answer on the whole design, and the reading and the
probe are all that support it. ``make equivalence-mutant3`` stays in as a
listed miss and fails until a proof is found.

Mutants of the ECO's configuration
----------------------------------

Sign-off of the ECO's configuration draws its mutants from the patched
RTL and runs them against the patched testbench (run ``eco-record1``):
27 of 30 caught, and 20 of 20 in control logic. Mutants 3 and 28 survive
as above. Mutant 14 is new:

.. code-block:: text

   survivor 14 (all): build/eco/src/rtl/dsb_tap.sv:192: u_tap.mbist_done_seen_q is never reset

The register's reset is the core reset that clears it with the BIST
status synchronizer. Without it the register still takes the cleared
synchronizer's 0 at the next rising ``tck`` edge, so it differs only in a
Capture-DR at the first rising edge after ``rst_n`` asserts, which the
interface states undefined, and before the first ``tck`` edge after power
up, when no capture can happen. No test through the ports can catch it,
and none was written. It stays listed as a survivor.

Release 2.0
-----------

``rtl/`` and ``tb/`` are now release 1.2's, so the block's own
configurations draw from the same RTL as the ECO's did. Both grades gave
the same draw and verdicts: 27 of 30 caught, and 20 of 20 in control
logic (runs ``record140`` at 7.142 ns and ``record115b`` at 8.695 ns).
The survivors are 3, 14 and 28, as above.
