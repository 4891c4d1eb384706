Design review
=============

The plan was reviewed against the requirements, the SRAM's and the cells'
views and the sign-off command's help, by reading and arithmetic. The
plan of the release 1.2 ECO (:doc:`eco_tap`) was reviewed the same way,
against the requirements and the interface of release 1.1 (DR-23 to
DR-30). The plan of the 140 MHz grade (the specification's section
"Speed grade of 140 MHz") was reviewed against the requirements, with
the first version's figures timed on release 1.1's routed database
(DR-31 to DR-34). Each row
gives the failing case, its severity, the fix now in the design and the
test or run that covers it. Bench runs are named by their ``+test=``
argument (tb/yardarm_dsb_tb.sv), and the floorplan check is
scripts/check_floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``tdo`` launched on the falling edge of the 50 ns ``tck`` and
       sampled at the next rising edge leaves the block -0.26 ns once the
       outside takes its 25 ns.
     - high
     - ``tdo`` and ``tdo_en`` launch on the rising edge and are timed
       against the next rising edge; the chip retimes them on the falling
       edge.
     - output delay against the rising edge in every mode's SDC; ``tap``
       samples ``tdo`` at the rising edge; sign-off timing in all modes.
   * - DR-2
     - C2 and the stream never run on a half at the same time, so a peak
       window in which C1, C2 and the stream all run is empty and power
       and IR drop have nothing to measure.
     - high
     - Peak is the higher of two windows under full-rate ingest: the C2
       phase at the worst correctable load and the stream phase.
     - ``workload`` prints both windows as FIGURE lines; power and IR drop
       are taken over the higher one.
   * - DR-3
     - With ``clk`` and ``ring_clk`` asynchronous in shift, a chain that
       passes from a ``ring_clk`` flop through a lockup latch into a
       ``clk`` flop loses a bit whenever ``clk`` rises 20 to 40 ns after
       ``ring_clk``, and the latch's hold check is cut.
     - high
     - In ``shift`` one tester clock drives both in phase and the SDC
       times them together.
     - scan shift simulation through every chain; shift-mode hold at the
       fast corner.
   * - DR-4
     - MBIST loaded on beat 1,000 of a packet drops ``axis_tvalid`` with
       no ``axis_tlast`` and switches ``A_BIST_EN`` at a ``tck`` edge,
       against the macro's rule of no access in the cycle before and
       after.
     - high
     - The request is synchronized into ``clk``; a ``clk`` sequence stops
       ingest, closes the packet with a closing beat, idles the macros
       for a cycle and only then sets BIST-active; exit reverses it.
     - ``mbist_midstream``; the SVA assertion in dsb_sram on accesses
       around a change of BIST-active; the ``bist`` case analysis.
   * - DR-5
     - A lane that ends sub-dataset N more than 318 cycles before the last
       lane starts N+2 while the half still streams, so rows are dropped
       although ``drain_cycles`` passes.
     - medium
     - Lanes are deskewed to within 64 cycles at codeword-pair starts,
       which puts the next need of the half at 15,424 cycles, above the
       15,360-cycle drain limit.
     - ``workload`` drives 64 cycles of skew at full rate and checks that
       no row is dropped.
   * - DR-6
     - A two-flop release on ``trst_n`` loses the first two ``tms`` edges,
       so 0, 1, 1, 0, 0 ends in Run-Test/Idle instead of Shift-IR.
     - medium
     - ``trst_n`` resets the TAP directly; Test-Logic-Reset holds while
       ``tms`` is high, so the release is safe.
     - ``tap`` releases ``trst_n`` with ``tms`` high in each phase of
       ``tck`` and loads an instruction from the first edge.
   * - DR-7
     - After a scan test, loading BYPASS drops test mode while the reset
       synchronizers still hold pattern bits, and the sequencer can
       resume in its stream state and send beats.
     - medium
     - The synchronizers are off the chains and held in reset while test
       mode is high, so leaving test mode ends with a clean release.
     - ``scan``; the four-state reset simulation.
   * - DR-8
     - C1 bound to the fill half sends the reads and patches of the last
       16 rows of the closed half to the wrong half, and those rows reach
       C2 uncorrected and unflagged.
     - medium
     - Each C1 queue entry carries its half, and C2 starts on a half only
       when C1 holds no row of it.
     - ``workload`` and ``decode`` with correctable and failing rows among
       the last rows of a sub-dataset while the next one arrives.
   * - DR-9
     - C1's patches are read-modify-writes, 160 more reads for the last
       16 rows; at 4 C2 lanes the drain then comes to about 15,450
       cycles, over the limit.
     - medium
     - The budget counts C1 patch reads and the decode tail; 4 lanes are
       allowed only with stored column bytes, so that a C2 patch is one
       masked write.
     - ``workload`` at the worst correctable load at the chosen
       ``C2_LANES``, reporting ``drain_cycles``.
   * - DR-10
     - Both rails' five taps on one horizontal TopMetal2 line put one
       rail's sources off its own wires.
     - medium
     - VDD taps on a strap just north of the centre line and VSS taps on
       one just south of it, at 10, 30, 50, 70 and 90% of the width.
     - scripts/check_floorplan (each source on a TopMetal2 wire of its
       own net); sign-off grid and IR checks.
   * - DR-11
     - Macro rows 2 (MX) and 3 (R0) abutted bring their Metal2 shapes to
       0.05 um apart against 0.21 um spacing.
     - medium
     - A gap of at least 10 um between rows 2 and 3.
     - scripts/check_floorplan; sign-off DRC.
   * - DR-12
     - No rule closes a half with a missing row: closing on 64 rows
       hangs with a dead lane, closing on the next header flags the
       slower lanes' rows too (18 erasures from one early lane), and the
       last sub-dataset of a read is never sent.
     - high
     - A half closes on 64 landed rows, 128 cycles after another
       sub-dataset opened the other half, or after IDLE_LIMIT x 16 idle
       cycles; later bytes for it are discarded.
     - ``headers`` (each close rule, IDLE_LIMIT = 0); ``decode``
       (``missing_rows``); ``workload`` (the last sub-dataset closes on
       the idle rule). The sign-off fault ``close_on_full_half``, which
       closes a half only when it is full, fails ``decode``.
   * - DR-13
     - After an overflow the host receives sub-datasets 10, 11 and 13 as
       normal packets and cannot tell that 12 is missing.
     - medium
     - ``axis_tid`` carries the sub-dataset number, constant through a
       packet.
     - ``backpressure`` checks ``axis_tid`` of every packet after a drop.
       The sign-off fault ``constant_tid``, which holds ``axis_tid`` at 0,
       fails the bench.
   * - DR-14
     - Capture from a ``clk`` snapshot register into a ``ring_clk``
       register is timed in no mode, because ``func`` and ``bist`` treat
       it as asynchronous and ``shift`` holds ``scan_en`` at 1.
     - medium
     - The ``shift`` SDC leaves ``scan_en`` free, so shift and capture
       paths, hold between ``clk`` and ``ring_clk`` included, are timed.
     - sign-off timing in ``shift`` at both corners, and ``make
       check-shift-capture``, which reads the final netlist with the
       ``shift`` SDC. It requires setup and hold on every path from a
       ``clk`` register into the D input of a ``ring_clk`` register (151
       registers) and a timed path from ``scan_en`` to the scan enable of
       each of them (150). The kit's scan flop times D whatever its scan
       enable holds, so with ``scan_en`` held at 1 the D paths still show
       slack, but ``scan_en`` reaches none of the scan enables as a timed
       signal. The sign-off fault ``shift_scan_en_held`` puts that case
       analysis back and fails the check, where the sign-off
       ``constrained`` check had passed.
   * - DR-15
     - A stuck net on a macro's functional ``A_DIN``, ``A_BM`` or address
       pin passes March C- (which drives only the BIST pins) and scan
       (no flop observes the pin), and random writes during shift destroy
       a stored word.
     - medium
     - Every macro's ``A_MEN`` and ``A_BIST_MEN`` are low while
       ``scan_en`` is high, so shift never writes and a word written in
       one capture survives the next load. Scan patterns write every
       macro through its functional pins in one capture and read the word
       back in the next. They observe every functional pin at both levels
       but ``A_DLY``, which is tied high, and ``A_MEN`` stuck at 1, which
       acts only in shift.
     - the buffer unit bench shifts random values into the BIST and
       select registers and checks both enables and the stored words
       (seen to fail with the ``A_BIST_MEN`` gate removed, which the
       sign-off fault ``bist_write_in_shift`` repeats);
       ``make sram-replay`` and ``make sram-faults`` on the final netlist
       (run record "SRAM functional-pin patterns").
   * - DR-16
     - ``trst_n`` during a TAP access clears the ring command with the
       request, while the node's synchronized request stays high for two
       more ``ring_clk`` edges. The node then performs an access with a
       cleared command, or with a mix of old and cleared bits when the
       reset meets its edge, such as a write of 0 to CONTROL.
     - medium
     - The command registers have no reset and change only in the
       ``tck`` edge that raises the request. A cut access is performed as
       shifted in, or not at all.
     - ``reset_sweep`` (``trst_n`` across a TAP write), whose port
       checks the frozen RTL passes too, because in zero-delay simulation
       the cleared command is a read of ID. The ring node's assertion
       ``tap_command_held`` lets the command change only once the request
       has been low for two ``ring_clk`` edges and the node sees it low.
       The sign-off fault ``tap_command_reset`` restores the reset of the
       command and fails ``reset_sweep`` and ``resets`` on that
       assertion, in 8 of the 12 ``trst_n`` cases of the sweep in the
       four-state simulator. The mixed command that it can give in
       silicon is not simulated.
   * - DR-17
     - ``rst_n`` during a transfer clears the counter and STATUS copies
       and their valid bit, while the ring node still sees the
       acknowledge for two ``ring_clk`` edges. A copy taken in the edge
       of the reset can mix old and cleared bits. A reset of minimum
       length (4 ``clk`` cycles) also lets the core come out of reset and
       load new copies before the node has seen the acknowledge fall, so
       the node copies them in the edge where they change.
     - medium
     - The copies have no reset and change only in the ``clk`` edge that
       raises the acknowledge. The valid bit is removed. The core waits
       16 ``clk`` cycles after reset before its first exchange.
     - ``reset_sweep`` (``rst_n`` across the counter copy, 5 of 74 cases
       failed before the wait); fault ``core_copy_reset``. Since release
       1.2 ``rst_n`` also lasts 4 ``ring_clk`` cycles, and the node sees
       the acknowledge fall before the core leaves reset. The wait is kept
       in the RTL but no longer changes what the ports show, and no fault
       removes it.
   * - DR-18
     - ``ring_rst_n`` during a transfer clears the CONTROL and IDLE_LIMIT
       snapshot while the core still sees the request for two ``clk``
       edges. The core then takes the reset values, enabling a core that
       the host had disabled, while the node is still in reset.
     - medium
     - The snapshot has no reset and changes only in the ``ring_clk``
       edge that raises the request.
     - ``reset_sweep`` (``ring_rst_n`` across the configuration copy);
       fault ``snapshot_reset``.
   * - DR-19
     - ``ring_rst_n`` just after the node has answered a TAP access
       clears its result while the TAP still sees the acknowledge for two
       ``tck`` edges. The TAP then reports done with read data 0 and no
       error, whatever the access returned.
     - medium
     - The result has no reset and changes only in the ``ring_clk`` edge
       that raises the acknowledge.
     - ``reset_sweep`` (``ring_rst_n`` across a TAP read); fault
       ``tap_result_reset``.
   * - DR-20
     - In a read frame for another node, the node loads the low read
       byte from a read select addressed by the TAP command, a ``tck``
       bus that can change in any ``ring_clk`` cycle. The byte is loaded
       again before any use, so the risk is a metastable flop.
     - low
     - The byte loads only in a read frame addressed to this node, where
       the select is the frame's own address.
     - the ring node's assertion ``tap_command_settled``, under which
       the TAP command may load a register only in an access that is the
       frame's own or while the node sees the request with a command that
       has held for two edges; ``ring`` sends read frames for other
       nodes. The sign-off fault ``ring_read_unqualified`` restores the
       old load and fails ``ring``, once in each of its 8 such frames in
       the four-state simulator. The sign-off ``crossings`` check passes
       on the old RTL, because the path from the TAP address into the
       read byte stands in the fixed netlist too. No port shows the old
       behaviour, because the byte is loaded again before any use.
   * - DR-21
     - A lane abandons a pair and releases its row claim through the header
       arbiter like a header. With fourteen other lanes offering headers
       in the same cycles, a good header for the same row from a lane that
       the arbiter serves first finds the row still claimed and counts as
       a duplicate (15 of 21 offsets on the frozen RTL, ``DUPLICATE_ROWS
       expected 2, got 17``).
     - medium
     - From the cycle of an abandoning ``lane_start``, the arbiter takes
       only lanes with a release until every release is served, so a copy
       whose header ends in that cycle or later finds its row free.
     - ``headers`` (abandoned pair, offsets 0 to 20); the ingest unit
       bench; fault ``release_in_turn``.
   * - DR-22
     - The TAP shows the BIST done bit one ``tck`` edge before it takes the
       pass bits, so a Capture-DR at that edge reads done with pass bits
       of 0 after a good run. ``rst_n`` in the periods before that edge
       clears done and the pass bits together while the TAP can still see
       done, and the TAP then takes pass bits of 0. After a later
       ``rst_n`` the TAP's done falls one edge before its pass bits clear.
     - medium
     - The collars' pass bits have no reset and change only when a run
       starts or a compare fails. The MBIST register's done bit comes from
       the TAP register that rises and falls in the edges where the pass
       bits are taken and cleared.
     - ``reset_sweep`` (the BIST result without a reset and ``rst_n``
       across it, 1 of 50 and 7 of 24 cases failed before the fix);
       fault ``bist_done_early``. Since release 1.2 the core's reset also
       clears the TAP's BIST synchronizer and done register, which mask
       the pass bits, and a reset of the pass bits is no longer seen at
       the ports. The MBIST unit bench checks that ``rst_n`` keeps them.
   * - DR-23
     - Release 1.2 plan: a node reset clears the TAP's acknowledge
       synchronizer just before a falling ``tck`` edge while a RING command
       waits (``tck`` 20 MHz, ``ring_clk`` 1 MHz). The finished condition
       then rises asynchronously into the enables of the request and 23
       command registers, which can load part of the command, so that the
       node writes 0x1234 to CONTROL after its reset.
     - high
     - Only ``ring_request_q`` reads the stage that the reset clears. The
       issue waits on a further stage, ``ring_ack_seen_q``, that changes on
       ``tck`` edges alone, so a reset delays an issue but cannot split it.
     - fault ``tap_old_handshake`` (``tap-reset-sweeps``); sign-off
       crossings of the ECO. The split load itself cannot be shown in
       zero-delay simulation, and no run resets the node while a command
       waits.
   * - DR-24
     - Release 1.2 plan: ``rst_n`` asserted just before the edge that
       leaves Capture-DR of the MBIST register clears done and the TAP's
       BIST synchronizer on paths of different delay, so the capture can
       read done = 1 with some pass bits cleared, a false macro failure.
     - medium
     - The collars' pass bits have no reset (as in release 1.1). The TAP's
       done register is cleared with its synchronizer and the pass bits are
       captured only while it is 1. The capture at the first rising
       ``tck`` edge after ``rst_n`` asserts is stated undefined.
     - ``tap-bist-reset``; the interface's reset table.
   * - DR-25
     - Release 1.2 plan: with no lower bound on ``clk``, the 16
       ``ring_clk`` bounds of the exchange (CONTROL reaching the core,
       refresh of STATUS and the counters) fail for ``clk`` below about
       0.6 times ``ring_clk``.
     - medium
     - Each bound is stated in both clocks' cycles.
     - ``tap-reset-sweeps`` (``ring_clk`` at 1 MHz against ``clk`` at
       140 MHz, and the reverse ratio); the patched ``ring`` run.
   * - DR-26
     - Release 1.2 plan: Test-Logic-Reset by ``tms`` clears the update
       stages at a falling edge, so five rising edges with ``tms`` high
       and ``tck`` stopped high leave test mode set.
     - low
     - The interface states five rising edges and the falling edge after
       the fifth, and the access bound after Test-Logic-Reset.
     - ``tap-update-edge`` (Test-Logic-Reset by ``tms``).
   * - DR-27
     - Release 1.2 plan: with a command waiting, Test-Logic-Reset performs
       the issued access and drops the waiting one, against "the access as
       shifted in". A third Update-DR replaces a waiting command silently.
     - low
     - The interface gives both outcomes and the order where an Update-DR
       meets the end of the previous access.
     - ``tap-resets`` (Test-Logic-Reset with a command waiting).
   * - DR-28
     - Release 1.2 plan: an access pending when SCAN is loaded takes an
       acknowledge and result from the node's scanned registers.
     - low
     - The TAP takes no acknowledge while test mode is 1, and the access
       is performed after test mode ends.
     - none yet: ``tap-update-edge`` loads SCAN at random, but no check
       judges an access that is pending when it does.
   * - DR-29
     - Release 1.2 plan: the test plan leaves out ``trst_n`` across an
       access, Test-Logic-Reset with a waiting command, ``rst_n`` across
       the BIST result, ``ring_rst_n`` across the node-to-core exchange,
       resets together, ``clk`` below ``ring_clk`` and an access in the
       first cycle after each reset.
     - medium
     - The ECO's reset sweeps take these cases. A register caught between
       states by an asynchronous clear cannot be shown in zero-delay
       simulation and rests on the structure above.
     - ``tap-reset-sweeps``, ``tap-resets`` and ``tap-bist-reset``;
       the run record of the TAP checks lists what was run.
   * - DR-30
     - Release 1.2 plan: after ``rst_n`` with the BIST request still set,
       the core starts a new run and done rises again, so "done = 0 from
       the second edge and later" is wrong.
     - low
     - The outcome reads "until a run ends again".
     - ``tap-bist-reset``.
   * - DR-31
     - 140 MHz plan, first version: the read was to gain +0.15 ns from
       capture registers 0.40 ns after ``A_CLK``. Release 1.1's capture
       registers already sit 0.13 ns after it, and the derates on the
       1.3 ns where the two clock paths differ take 0.26 ns, so macro 4
       comes to +0.04 ns at the group's mean and -0.005 ns at its edge.
     - high
     - Each macro gets a clock node shared with its capture gate, the
       macro behind a delay chain, so that the common path is credited
       down to the node.
     - setup into the 1,024 capture registers in func and bist at the
       slow corner after the tree, after the routed repair and in the
       sign-off runs of both grades.
   * - DR-32
     - 140 MHz plan, first version: the macros' clocks spread over
       0.15 ns and the earliest sink is 0.08 ns below them, so capture
       registers at ``A_CLK`` + 0.40 ns open a window of 0.63 to 0.68 ns
       against the 0.6 ns limit.
     - high
     - Every macro is put at the earliest arrival of the other sinks by
       a chain ahead of its node, and its capture registers 0.40 ns
       above it.
     - scripts/check_skew.tcl on the final layout in every mode and
       corner, with the 16 offsets named.
   * - DR-33
     - 140 MHz plan, first version: the routed repair evens out the trees
       with ``repair_clock_tree -max_skew 0.35``, which would take the
       offsets for skew, and later repairs may resize or remove cells
       put in by hand.
     - high
     - The routed repair leaves the trees as they stand, and the node and
       chain cells and their nets are ``dont_touch``.
     - the offsets named by scripts/check_skew.tcl on the final layout.
   * - DR-34
     - 140 MHz plan, first version: synthesis sees no offset, so the read
       (6.74 + 0.21 + 0.26 = 7.21 ns with ideal clocks) might put the
       clock out of reach and slacken the whole ``clk`` domain.
     - medium
     - None needed: synthesis at 7.142 ns reports -0.02 ns with its tree
       estimate on a C1 path and no clock out of reach.
     - the synthesis summary of the release run (slack by the tree
       estimate, and no note of a clock out of reach).
