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
