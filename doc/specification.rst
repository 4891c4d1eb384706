Yardarm-DSB specification
=========================

Yardarm-DSB is the read-side dataset buffer and C1/C2 product-code decoder
of a 16-channel tape drive controller. Sixteen deskewed track lanes write
each sub-dataset into one half of a buffer of sixteen 512x64 SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``). The C1 decoder corrects each row as
it lands, the C2 decoder corrects the byte columns of a full half with the
C1 flags as erasures, and the streamer sends the half out on a 64-bit
AXI4-Stream. The block is one level, ``yardarm_dsb``, implemented flat in
IHP SG13G2 at 115 MHz with full scan, memory BIST and an IEEE 1149.1 TAP.
What the ports and registers show is in :doc:`interface`; this page gives
the design behind it, its sizes and its floorplan.

Buffer
------

Half 0 is macros 0 to 7 and half 1 is macros 8 to 15. Row r of a half is
in macro r mod 8 of that half, at word address {r[5:3], w[5:0]} for word
w = 0 to 59, so words 60 to 63 of each row slot are unused and a column
read walks all eight macros of a half. Byte k of a row is byte k mod 8 of
word k div 8.

Each half has one read stream and one write stream a cycle, to different
macros. Ingest writes, C1 patch writes and C2 patch writes share the
write stream of the half they address, in that priority. C1 reads, C2
reads and stream reads share the read stream in that priority, and a read
that addresses the macro of the write taken in the same cycle waits. Each
C1 queue entry carries its half, because C1 finishes the last rows of a
closed half while the other half already fills. C2 starts on a half only
when C1 holds no row of it, and the stream starts only when C2 has
written every patch. The two halves swap roles at each sub-dataset.

The sequencer sees each row land three cycles after its last byte, in the
cycle in which it would look up a header whose last byte arrived with it,
so the close rules meet rows and headers in the order in which they
arrive at the lanes. The 16 lanes report their landings in one cycle as a
count for each half. The row's last word can still wait at the write port
behind other lanes' words, and is written even when the half has closed
in the meantime. C1 takes the row once that word is written, and C2
starts on a half only when every landed row of it has been written.

Read pipeline
-------------

The SRAM's clock-to-output at the slow corner is 6.42 to 6.66 ns, which
leaves about 1.2 ns of the 8.695 ns cycle after OCV, uncertainty and
setup, and ``A_DOUT`` may carry only 64 fF. Every read is therefore
captured in a register at the macro with no logic in front of it, and the
data then crosses the channel and the centre in registered steps:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request (address) register
     - centre
   * - 1
     - SRAM input
     - macro pin
   * - 2
     - capture register
     - beside the macro, in its channel
   * - 3
     - channel merge register
     - inner end of the channel
   * - 4
     - centre read register
     - centre
   * - 5
     - output port register
     - south edge, centre third

A read taken at edge 0 returns to its requester at edge 4, and the stream
reaches its port register at edge 5, the limit of five cycles from the
stream address to the output register. A FIFO of at least five words beside
the output register absorbs back-pressure, and data bypasses it while it
is empty. Macro inputs are driven from the central registers over one
cycle, across at most 2.5 mm.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dsb_ingest``, 16 ``dsb_lane_rx``
     - header check, byte packing, per-lane word holding, round-robin
       header lookup with row releases served first, and write port
   * - ``dsb_sequencer``
     - half ownership, header and close rules, erasure flags, drain order
   * - ``dsb_buffer``, 16 ``dsb_sram``
     - request arbitration, access select per macro, read capture at the
       pins, channel and centre read merge
   * - ``dsb_c1_decoder``
     - RS(240,230) syndromes at four bytes a codeword a cycle, key
       equation, Chien search and Forney, in-place patches, row flags
   * - ``dsb_c2_decoder``, ``C2_LANES`` ``dsb_c2_lane``
     - RS(64,54) errors-and-erasures decoding of byte columns, patches
   * - ``dsb_streamer``
     - row-order reads, output pipeline and FIFO, column flags, closing
       beat
   * - ``dsb_counters``
     - nine saturating event counters
   * - ``dsb_ring_node``
     - ring frames, configuration registers, transfers across clocks
   * - ``dsb_mbist``, 16 ``dsb_mbist_collar``
     - BIST entry and exit, March C- on all macros in parallel, pass bit
       per macro
   * - ``dsb_tap``
     - IEEE 1149.1 controller, instruction register, BYPASS, SCAN, MBIST
       and RING data registers
   * - ``dsb_clock_gate``, ``dsb_sync``, ``dsb_reset_sync``
     - wrappers for the kit's clock gate and for synchronizers

No combinational path carries more than two GF(256) multiplies in series,
and the C1 syndrome update is registered on both sides.

Throughput
----------

A sub-dataset of 30,720 bytes lands in 15,360 cycles at full track rate
(16 lanes, one byte every 8 cycles), or 15,488 cycles with the 4-byte
headers. The previous half must be drained within that time. With 64
cycles of lane skew the next sub-dataset but one needs the half
15,424 cycles after the last byte, so the limit of 15,360 cycles keeps a
small margin. The budget at 8 C2 lanes, in cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Nominal
     - Worst correctable load
   * - C1 finishing the last 16 rows after the last byte lands
     - 1,250
     - 1,250
   * - C1 patch reads for those rows (10 a row)
     - 0
     - 160
   * - C2 sweep, 64 reads for each of 60 column groups
     - 3,840
     - 3,840
   * - C2 patch reads sharing the read stream
     - 0
     - 2,400
   * - last group's decode and patch, and the output latency
     - 120
     - 120
   * - stream, 3,840 beats with ``axis_tready`` high
     - 3,840
     - 3,840
   * - total
     - 9,050
     - 11,610

At 4 lanes the sweep alone is 7,680 cycles and the re-read patches would
bring the worst case to about 15,450, so 4 lanes are allowed only if each
lane keeps its column's 64 received bytes and a patch is one masked write
with no read. The design uses 4 lanes in that form, which removes the
2,400 patch reads from the read stream: about 1,250 + 160 + 7,680 + 120 +
3,840 = 13,050 cycles at the worst correctable load. The testbench's
workload measures the drain (``FIGURE drain_cycles``), 13,186 cycles in the
sign-off bench run of the frozen RTL.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - 8.695 ns
     - 8.695 ns
     - 40 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 40 ns, in phase with ``clk``
   * - ``tck``
     - 50 ns
     - 50 ns
     - 50 ns

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock in
every mode, with 5% OCV on cells and nets. In ``func`` and ``bist`` the
three clocks are asynchronous. In ``shift`` one 25 MHz tester clock drives
``clk`` and ``ring_clk`` in phase, so the lockup latches between them are
timed, and ``scan_en`` is left free so that capture from one into the
other is timed too.

The modes are held by case analysis: ``func`` has ``scan_en``, test mode
and BIST-active at 0, ``bist`` has test mode 0 and BIST-active 1, and
``shift`` has test mode 1. Test mode is the TAP register
``u_tap.test_mode_q``, set while SCAN is the instruction. BIST-active is the
``clk`` register ``u_mbist.bist_active_q`` that drives every macro's
``A_BIST_EN``. The MBIST instruction only requests it through a
synchronizer, and a ``clk`` sequence sets it once the data path is quiet,
because the macro forbids any access in the cycle before and after
``A_BIST_EN`` changes.

The core and ring resets assert asynchronously and release through a
two-flop synchronizer of their own clock. The synchronizers are not on the
scan chains and are held in reset while test mode is high, so leaving test
mode always ends with a clean release, and in test mode the resets follow
their ports. ``trst_n`` resets the TAP directly. Crossings between clocks
use two-flop synchronizers with the data held stable by a four-phase
handshake. The registers that hold a handshake's data have no reset,
because the receiving side can still see the request or acknowledge for
two of its own edges after the sender's reset has dropped it, and must
then find the data unchanged. The core also waits 16 ``clk`` cycles
after ``rst_n`` before its first exchange with the ring node. Release
1.1's minimum reset of 4 ``clk`` cycles could end before the node had seen
the acknowledge fall. From release 1.2 the minimum reset also spans 4
``ring_clk`` cycles, so the node has seen it fall by then and the wait
only adds margin. Clock gates are the kit's ``sg13g2_slgcp_1`` behind
``dsb_clock_gate``, and their test enable is ``scan_en`` OR test mode.

Test
----

Full scan replaces every flop outside the TAP, the synchronizers and
BIST-active with a scan flop. There are 16 chains, balanced to within one
flop and stitched in placement order after the first global placement, so
that each covers one region of the die and shift hold at the fast corner
is met with few buffers. A lockup latch (``sg13g2_dllrq_1``) is placed
wherever a chain passes from one clock to another. Every macro's ``A_MEN``
is held low while ``scan_en`` is high, so shifting never writes a macro.

Memory BIST runs March C- (10 operations a word, 5,120 cycles for 512
words) on all 16 macros in parallel through their BIST ports at 115 MHz.
Each collar sits beside its macro, compares the captured read data with
the expected word and holds a sticky pass bit.

Floorplan
---------

The die is long and narrow at 4:1, between the read channel (north) and
the host buffer manager (south). The core area is the standard-cell area
after scan insertion plus the 2.40 mm2 of macros, divided by the starting
utilization of 52%. The outline is derived by the floorplan script from
the synthesized netlist and is fixed at RTL freeze.

::

                      north: lane_* (centre third)
 +--------------------+--------------------------+--------------------+
 | M0 R0    M1 R0     |                          | M8 R0    M9 R0     |
 |    channel A       |  lane front-ends (north) |    channel A       |
 | M2 MX    M3 MX     |  C1, C2 lanes, sequencer | M10 MX   M11 MX    |
 | M4 R0    M5 R0     |  MBIST, counters, ring   | M12 R0   M13 R0    |
 |    channel B       |  streamer, output (south)|    channel B       |
 | M6 MX    M7 MX     |                          | M14 MX   M15 MX    |
 +--------------------+--------------------------+--------------------+
 west: clk, rst_n, ring in, TAP, scan         south: axis_* (centre third)
                                              east: ring out

Half 0 is the west bank and half 1 the east bank. Each bank is two columns
by four rows of macros, flush with the core's north, south and outer
edges. The macro's pins all lie on one long edge, so rows 1 and 2 face
each other across channel A and rows 3 and 4 across channel B. Rows 2 and
3 stand back to back with a gap of at least 10 um, because the macro's
Metal2 shapes reach to 0.025 um of its edge and abutted rows would break
Metal2 spacing. Each channel holds its macros' access select, capture
registers, read merge and BIST collars, and carries the bank's buses to
the centre. The macros block Metal1 to Metal4, so signals cross the banks
only on Metal5. The west pins sit at the mouths of the west channels and
the ring-out pins at an east channel mouth.

Signals use Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps across the macros' Metal4 supply pins, TopMetal1 and TopMetal2. The
chip feeds each rail through five TopMetal2 taps at 10, 30, 50, 70 and
90% of the die's width, the VDD taps on a strap just north of the
horizontal centre line and the VSS taps on one just south of it, and
sign-off takes exactly those points as the sources. The limit of 2% static
drop at 1.25 times peak power is 1.6% at peak power, because static drop
is linear in current. Peak is the higher of the C2 window and the stream
window under full-rate ingest, both measured by the workload. The workload
fails if any lane goes more than 8 cycles without a byte inside either
window, and it reports the fewest bytes a lane carried and the slowest
lane's cycles per byte in each (``FIGURE c2_window_lane_cycles_per_byte``,
8.007 in the sign-off bench run of the frozen RTL, and ``stream_window_lane_cycles_per_byte``,
8.000).

Speed grade of 140 MHz
----------------------

From release 2.0 the same layout serves two grades: ``clk`` at 140 MHz
(7.142 ns) and at 115 MHz (8.695 ns) in ``func`` and ``bist``. Every
other limit, the outline, the pins, the modes and the test logic are
those of release 1.2. The constraints hold one period variable,
``core_period``, which is 7.142 ns unless the environment names another
in ``CORE_PERIOD_NS``. The layout is built at 7.142 ns, and each grade's
sign-off configuration sets the variable for its modes.

Read path budget
~~~~~~~~~~~~~~~~

Timed at 7.142 ns on release 1.1's routed database (slow corner, 5% OCV),
the read from the macro into its capture register misses by 0.347 ns on
all 1,024 bits. The capture registers there are clocked 0.13 ns after
their macro on average, but the two clock paths part 1.3 ns above the
sinks, so the derates take 0.26 ns of the latency and the common path
gives back only 0.13 ns. The worst bit (macro 4, bit 36), in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 layout
   * - ``A_CLK`` arrival, late
     - 2.690
   * - Clock-to-output, late derate
     - 6.793
   * - Buffer on ``A_DOUT``
     - 0.117
   * - Capture clock arrival, early
     - 2.555
   * - Common path credit
     - 0.134
   * - Setup of ``sg13g2_sdfrbpq_1``
     - 0.317
   * - Uncertainty
     - 0.260
   * - Slack
     - -0.347

With a balanced tree the macro alone needs about 7.4 ns, so neither
synthesis nor placement can close the period. Let *b* be the nominal
clock delay from a shared node to the capture registers and *a* that
from the node to the macro's ``A_CLK``. With the common path credited in
full, the read's slack at 7.142 ns is about

   slack = 7.142 - 0.26 - 0.32 - 6.78 - 0.01 + 0.95 *b* - 1.05 *a*
   = 0.95 *b* - 1.05 *a* - 0.23 ns,

and the offset that the skew check sees is *x* = *b* - *a*. Two changes
close it:

1. Repair is kept off the 1,024 ``A_DOUT`` nets (``set_dont_touch`` in
   the placement script). The buffer on each bit was put there for the
   slow view's ``A_DOUT`` limit of 6.4e-14 pF, a unit slip for 64 fF.
   Each capture register has one pin on its net and sits in the channel
   beside its macro, so the net stays under 10 fF. This gains 0.12 ns,
   which the formula above already counts.
2. Each macro gets a clock node of its own after the tree is built
   (flow/capture_offsets.tcl). The node drives the capture registers'
   gate directly, so *b* is the gate and its 64-sink subtree, about
   0.55 to 0.66 ns. It drives ``A_CLK`` and ``A_BIST_CLK`` through a delay
   chain *a* that is sized until *x* = 0.40 ns (within 0.02 ns, and a
   chain cell may pass it by 0.03 ns). Then
   *a* is about 0.2 to 0.3 ns, and the read has +0.10 to +0.20 ns. A
   chain ahead of the node then puts the macro 0.02 ns before the
   earliest arrival of the other ``clk`` sinks, so that the capture
   registers land 0.38 ns above that arrival and the domain's window is
   not widened further.

The first try of this step on release 1.1's tree, with the ``A_DOUT``
buffer still in place, moved the worst read from -0.347 to -0.040 ns
(common path credit 0.237 ns) and gave a ``clk`` spread of 0.545 ns
before repair.

No RTL changes. The register, the read pipeline of five cycles from the
stream address to the output register and every cycle count stay as in
release 1.2 (drain 13,186 cycles, BIST 5,257 at 7.142 ns in the sign-off
bench run). A read capture with one more cycle would break that limit,
so it is not planned. Synthesis is not held back by the read path: at
7.142 ns it reports a slack of -0.02 ns with its tree estimate, on a C1
path (``u_c1.u_search.locator_q`` to ``done_ok_q``), and no clock out of
reach.

Clock tree plan
~~~~~~~~~~~~~~~

The ``clk`` tree is built as before, 8 sinks a leaf at most, with the
skew bound at 0.2 ns, and the 16 nodes are added before timing repair.
Targets at the slow corner, without derates, from E, the earliest
arrival among the ``clk`` sinks other than the macros and capture
registers:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Target latency
     - Count
   * - ``A_CLK`` and ``A_BIST_CLK`` of every macro
     - E - 0.02 ns, within 0.02 ns
     - 32
   * - Every other ``clk`` register and latch
     - E to E + 0.30 ns, as the tree builds it
     - about 19,000
   * - Capture registers of macro *i*
     - A_CLK(*i*) + 0.40 ns, within 0.02 ns
     - 16 x 64

The domain's spread is then about 0.45 ns for the rising edges, and the
skew check, which also takes falling-edge arrivals, reads about 0.07 ns
more. That leaves some 0.08 ns for routing under the 0.6 ns limit. At
the fast corner every delay is about 0.45 times as long. The ``ring_clk``
and ``tck`` trees are unchanged, and shift and bist use the ``clk`` tree
of ``func``, so the same windows hold in every mode.

Where a node's capture registers come later than their target, the node
is hung on a net higher in the tree, but only on a net whose driver lies
within 250 um of the node. A longer new wire loads a net near the root,
delays every other sink under it, and does not show in the node's own
arrival, least of all on routed wires, where the new connection has no
parasitics until it is routed. A node that may not move keeps its later
capture registers, and its macro's chain keeps the offset.

The node and chain cells and their nets are ``dont_touch``, so later
repair leaves them. The routed repair no longer evens out the trees
(``repair_clock_tree``), because it would take the offsets for skew. The
skew check (scripts/check_skew.tcl) names each macro's offset at both
corners, beside each domain's spread.

Costs of the offset:

* Paths launched by the capture registers lose the part of the offset
  that lies above the other sinks. The worst, into the BIST collars'
  pass bits, had +1.21 ns at 7.142 ns on release 1.1's layout.
* The macros are clocked at the start of the window, up to 0.3 ns before
  the registers that drive their inputs. Those inputs had +4.0 ns
  (address), +1.6 ns (write data) and +2.2 ns (write select) at 7.142 ns
  on release 1.1's layout, and hold into the macro pins gains as much.
* Hold into the capture registers: ``A_DOUT`` changes at least 2.3 ns
  after ``A_CLK`` at the fast corner. In ``shift`` the scan input of a
  capture register that follows another register on its chain had
  +0.11 ns of hold at the fast corner, and loses up to 0.2 ns, which
  hold repair pads.
* Hold at each capture gate's enable (``read_q``) had +0.28 ns at the
  fast corner, more than the gate's new delay there.

Flow settings that change
~~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis and every layout step use 7.142 ns from the same SDC files.
* Placement: ``A_DOUT`` nets kept from repair, as above. Density, pins,
  macros, power grid and chains are those of release 1.2, since the
  outline, pins and taps are fixed.
* Clock tree: the 16 capture nodes after the tree, as above.
* Routed repair: no evening out of the trees. Before it, the routed ECO
  takes out single-load rebuffers that drive one buffer within 30 um on
  a recovery path with less than 0.3 ns of slack, because repair behind
  the tree can string them in series on the core reset's route and
  sign-off's extraction then finds the recovery short.
* Timing repair and routing are otherwise unchanged and run at
  7.142 ns. The 115 MHz sign-off reads the same layout.

Power and IR drop at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so the C2 window's 120.9 mW at
115 MHz (release 1.2) is expected near 147 mW at 140 MHz, and the
stream window's 68 mW near 83 mW. Static drop scales with current, so
the 0.515% of release 1.2 becomes about 0.63%, against the limit of
1.6% at peak power. These are estimates until the sign-off run at
140 MHz measures them.
