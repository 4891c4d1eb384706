Yardarm-DSB interface
=====================

Yardarm-DSB takes sixteen deskewed track lanes from the read channel,
stores each sub-dataset in one half of its buffer, corrects every row with
the C1 code and every byte column with the C2 code, and sends the corrected
sub-dataset to the host buffer manager on a 64-bit AXI4-Stream. You
configure it and read its counters over the chip's register ring, and you
test it through its TAP, its scan chains and its memory BIST. This page
gives everything that can be seen at the ports and in the registers. The
design and its sizes are in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
     - Reset (active low)
     - Minimum reset pulse
   * - ``clk``
     - 140 MHz (7.142 ns); 25 MHz while shifting scan chains
     - lanes, buffer, decoders, stream, BIST
     - ``rst_n``
     - 4 ``clk`` cycles and 4 ``ring_clk`` cycles
   * - ``ring_clk``
     - 25 MHz (40 ns) at most
     - register ring node
     - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
   * - ``tck``
     - 20 MHz (50 ns) at most, and may stop in any state
     - TAP
     - ``trst_n``
     - 4 ``ring_clk`` cycles, or five rising ``tck`` edges with ``tms``
       high and the falling edge after the fifth

This table is release 2.0's. The rated frequencies are the highest, since
timing is closed at them, and no clock has a lower bound: ``clk`` and
``ring_clk`` may run at any rate up to theirs, and ``tck`` may also stop
for any time. The receiving side of a handshake between clocks can still
see a request or acknowledge for two edges of its own clock after the
sender's reset has dropped it, and for a third where its synchronizer
resolves late. So ``rst_n`` and ``ring_rst_n``, which clear the exchange
between the core and the ring node, are held for 4 cycles of both clocks,
and ``trst_n``, which drops the TAP's request to the node, for 4
``ring_clk`` cycles. No reset counts on ``tck`` edges, because the chip may
reset the core or the ring while ``tck`` stands still. The core's and the
node's resets clear the TAP's synchronizers of the BIST status and of the
node's acknowledge instead. Release 1.1 stated each pulse in its own
clock's cycles and bounded the clocks from below (see Releases).

The three clocks are asynchronous to each other. ``rst_n`` and
``ring_rst_n`` assert asynchronously and release through a two-flop
synchronizer of their own clock. Logic behind a reset is out of reset from
the third rising edge of its clock after the reset pin rises: an input
sampled at that edge is the first one taken. ``trst_n`` acts on the TAP
directly, with no synchronizer, and the TAP obeys ``tms`` from the first
rising edge of ``tck`` after ``trst_n`` rises. Hold ``tms`` high while
``trst_n`` rises, because a release with ``tms`` low close to a ``tck``
edge can leave Test-Logic-Reset on that edge. Every other reset pin may
change at any time relative to every clock. The minimum pulse lengths above clear
every register, pipeline and handshake behind the reset, each clock
running at its own rate.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value. Both halves
       become free and their contents are discarded, a packet in progress
       is abandoned (``axis_tvalid`` falls while ``rst_n`` is low), lane
       pairs in progress are abandoned, the counters read 0, BIST-active
       falls and the BIST result reads done = 0 and pass = 0. The ring
       node and the TAP keep their state. Until the ring node's next
       transfer the core works with the reset values of CONTROL and
       IDLE_LIMIT, and counter reads on the ring return the last values
       taken before the reset. Both are current again within 16
       ``ring_clk`` cycles plus 8 ``clk`` cycles after the core leaves
       reset.
   * - ``ring_rst_n``
     - The ring node returns to reset: CONTROL, IDLE_LIMIT and SCRATCH take
       their reset values, a frame in progress is dropped and nothing is
       sent on ``ring_out_*`` while the reset is low. If ``ring_in_frame``
       is high when the node leaves reset, the bytes from then on are taken
       as a new frame. The core keeps running and takes the reset values of
       CONTROL and IDLE_LIMIT within 16 ``ring_clk`` cycles plus 8 ``clk``
       cycles after the node leaves reset. A TAP access to
       the node that is pending completes after the node leaves reset, as
       given below.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset, the instruction becomes BYPASS,
       test mode falls and the MBIST request clears, so a BIST run that
       was active is left as described under Memory BIST. The TAP forgets
       a pending access to the ring node, which the node may still
       perform, as given below. The core and the ring node are otherwise
       unaffected.

No port takes a transfer while the logic behind it is in reset: lane bytes
are ignored and ``axis_tvalid`` is low while the core is in reset, ring
bytes are ignored and ``ring_out_frame`` is low while the ring node is in
reset, and ``tdo_en`` is low while ``trst_n`` is low.

Inside the block, the TAP and the ring node exchange each TAP access, the
TAP takes the BIST result from the core when done rises, and the ring node
and the core exchange CONTROL and IDLE_LIMIT for STATUS and
the counters at least once in every 16 ``ring_clk`` cycles plus 8 ``clk``
cycles. A reset of one
side drops that side's request or acknowledge at once but keeps the data
that goes with it. The other side can still see the request or
acknowledge for two edges of its own clock, and then takes the data as it
stood before the reset, never reset values or a mix of old and new bits.
A side takes nothing while its own reset is low.

.. list-table:: Resets during a transfer between clocks
   :header-rows: 1

   * - Reset
     - Transfer
     - Outcome
   * - ``rst_n``
     - counters and STATUS to the ring node
     - The node keeps its copy, or takes the one that the core made at
       its last exchange before the reset. Reads show the counters that
       the reset cleared from the first transfer after the core leaves
       reset.
   * - ``ring_rst_n``
     - CONTROL and IDLE_LIMIT to the core
     - The core keeps the values that it works with, or takes the ones
       that the registers held when the transfer started. It takes the
       reset values from the first transfer after the node leaves reset.
   * - ``ring_rst_n``
     - TAP access
     - If the TAP took the acknowledge before the reset, the access is
       done with the result of the access performed before the reset (a
       written register then holds its reset value). Otherwise the node
       performs the access after it leaves reset and the TAP reports done
       with that result. Until then Capture-DR shows done = 0. A command
       that waits for the previous access is issued and performed after
       the reset.
   * - ``trst_n``, or Test-Logic-Reset by ``tms``
     - TAP access
     - The RING data register reads done = 0. By ``tms``, the node
       performs the issued access, and a command that was still waiting
       is dropped. By ``trst_n``, it performs the issued access or not,
       within 4 ``ring_clk`` cycles, so a written register ends with
       either its old value or the written value. No other access is
       performed.
   * - ``rst_n``
     - BIST result to the TAP
     - A Capture-DR of the MBIST register shows done = 1 with the pass
       bits of the last run until the reset asserts, and done = 0 with
       pass = 0 from the second rising edge of ``tck`` after it asserts,
       until a run ends again. A BIST request that is still set starts a
       new run when the core leaves reset. A Capture-DR at the first
       rising edge of ``tck`` after ``rst_n`` asserts is undefined.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``lane_data[127:0]``
     - in
     - ``clk``
     - byte of lane n in bits 8n+7 to 8n
   * - ``lane_valid[15:0]``
     - in
     - ``clk``
     - lane n carries a byte in this cycle
   * - ``lane_start[15:0]``
     - in
     - ``clk``
     - lane n's byte is the first header byte of a codeword pair
   * - ``axis_tdata[63:0]``
     - out
     - ``clk``
     - stream data, byte i in bits 8i+7 to 8i
   * - ``axis_tvalid``, ``axis_tready``
     - out, in
     - ``clk``
     - AXI4-Stream handshake
   * - ``axis_tlast``
     - out
     - ``clk``
     - last beat of a sub-dataset
   * - ``axis_tuser[7:0]``
     - out
     - ``clk``
     - bit i set: byte i of the beat lies in a column that C2 could not
       correct
   * - ``axis_tid[7:0]``
     - out
     - ``clk``
     - sub-dataset number from the row headers, constant through a packet
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - register ring, from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - register ring, to the next node
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck``
     - launched on the rising edge of ``tck``; the chip's TAP path retimes
       them on the falling edge
   * - ``scan_en``
     - in
     - shift clock
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift clock
     - one pair for each of the 16 scan chains

Codes and data layout
---------------------

Symbols are bytes in GF(256) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha = 0x02 is the primitive
element. Both codes are Reed-Solomon codes with generator
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^9), ten parity symbols and
up to five symbol errors corrected, or erasures and errors with
2e + f <= 10.

A sub-dataset has 64 rows (0 to 63) of 480 bytes (0 to 479).

* C1: row bytes k = 2j + c (j = 0 to 239) form C1 codeword c (c = 0, 1) of
  RS(240,230). Symbol j is the coefficient of x^(239-j), so row bytes 0 and
  1 are the first symbols and row bytes 460 to 479 are the parity.
* C2: byte column k over rows r = 0 to 63 forms an RS(64,54) codeword.
  Row r is the coefficient of x^(63-r), so rows 54 to 63 are the parity.

Every column is a C2 codeword, the C1 parity columns included, and every
row is a C1 codeword, the C2 parity rows included.

Track lanes
-----------

Each lane carries bytes with ``lane_valid`` high for one cycle a byte, at
most one byte in every 8 ``clk`` cycles. A codeword pair is 484 bytes: a
4-byte header, then row bytes 0 to 479 in order. ``lane_start`` is high
with the first header byte. Rows land on any lane, and lanes are deskewed
to within 64 cycles of each other at codeword-pair starts.

.. list-table:: Codeword-pair header
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - sub-dataset number (0 to 255)
   * - 1
     - bits 5 to 0: row number; bits 7 and 6: 0
   * - 2
     - reserved, 0x00
   * - 3
     - CRC-8 of bytes 0 to 2: polynomial x^8 + x^2 + x + 1 (0x07), initial
       value 0x00, most significant bit first, no final inversion

A header is good when its CRC matches and its reserved bits are 0. A bad
header is counted in HEADER_ERRORS and the lane ignores bytes until its
next ``lane_start``. A ``lane_start`` that arrives before a pair is
complete abandons that pair: its row does not land, and a later copy of
that row in the same half is accepted as a first copy when its header ends
in the cycle of that ``lane_start`` or later. A header that has not been
served when a ``lane_start`` abandons its pair is withdrawn. It opens no
half and is not counted. Bytes with no pair in progress are ignored. A row
lands when all 480 of its bytes have arrived under a good, accepted header
before its half closes.

One header arbiter serves all sixteen lanes. A lane presents a header in
the cycle in which its last header byte arrives, and the header then waits
at the arbiter until it is served. Waiting headers are served one a cycle
in round-robin lane order: the next header served is the one from the
waiting lane with the lowest number above the lane served last, or, if no
waiting lane is above it, from the lowest waiting lane. After ``rst_n`` the
lane served last counts as lane 15. The release of a pair that a
``lane_start`` abandons takes a turn in the same order, ahead of the
headers that wait with it, and its lane then counts as the lane served
last. For example, if lane 2 was served last and lanes 4 and 9 present
headers in one cycle, lane 4 is served first. The header rules below are
applied to each header as it is served.

Sub-datasets and halves
-----------------------

The buffer has two halves, each holding one sub-dataset. A half is free,
filling, finishing C1, in C2, or streaming. Halves open in turn (half 0,
then 1, then 0) and are sent in the order they opened.

A good header is accepted or dropped by these rules, in this order:

#. CONTROL.ENABLE is 0, or memory BIST is requested or active: the pair is
   dropped and counted in DROPPED_ROWS.
#. The number matches a filling half: if that half already has this row,
   the pair is dropped and counted in DUPLICATE_ROWS (the first copy
   stands); otherwise the row is written to that half.
#. The number matches the last dropped sub-dataset, or the sub-dataset
   of the half that closed last: the pair is dropped and counted in
   DROPPED_ROWS.
#. The next half in turn is free: it opens with this number and the row is
   written to it.
#. Otherwise the sub-dataset finds no free half: the pair is dropped and
   counted in DROPPED_ROWS, and the number becomes the last dropped
   sub-dataset.

When two lanes present headers for one row in the same cycle, the copy
from the lane that the arbiter serves first lands and the other is
counted as a duplicate.

A filling half closes at the first of these:

* all 64 rows have landed;
* 128 cycles after a header of another sub-dataset opened the other half;
* IDLE_LIMIT x 16 consecutive cycles with no ``lane_valid`` on any lane
  (not when IDLE_LIMIT is 0).

When a half closes, every row that has not landed becomes an erasure for
C2 and is counted in MISSING_ROWS, and the bytes still arriving for it are
discarded. The last sub-dataset of a read closes on the idle rule. If it
never closes because IDLE_LIMIT is 0, it stays in the buffer until rst_n
or BIST.

Decoding
--------

The C1 decoder takes each row as it lands and decodes both codewords. In
both codes L is the length of the shortest linear feedback shift register
that the Berlekamp-Massey algorithm finds (its register L at the end), and
a locator whose degree is below L cannot have L roots. A C1 codeword is
corrected when L <= 5 and the error locator has exactly L distinct roots
among the positions 0 to 239. The
corrected bytes are written back in place and counted in
C1_CORRECTED_BYTES. Otherwise the row is flagged, left as received (no
correction is written to either codeword) and counted in C1_FAILED_ROWS.

When a half has closed and C1 has finished all its rows, the C2 decoder
takes it. The erasures are the rows that did not land or that C1 flagged.
With f erasures:

* f > 10: every column fails.
* Otherwise each column is decoded for erasures and errors, with the bytes
  of the erased rows taken as 0, since a row that did not land holds
  whatever the buffer held before. It is corrected when 2(L - f) + f <= 10
  and the errata locator (erasures and errors) has exactly L distinct
  roots among the rows 0 to 63. C2 then writes every byte of the column in
  an erased row with its decoded value, and every other byte whose error
  value is not zero. Otherwise the column fails.

C2_CORRECTED_BYTES counts the bytes that C2 writes. A failed column is
counted in C2_FAILED_COLUMNS and left as it is: its bytes are those
received and corrected by C1 for rows that landed, and undefined for rows
that did not. A pattern beyond the codes' capability can be miscorrected,
and the rules above then give the outcome. Note that with f = 10 no check
symbol is left, so an error that C1 let through in a landed row is then
miscorrected and the column still counts as corrected.

Output stream
-------------

Each sub-dataset leaves as one packet of 3,840 beats: rows 0 to 63 in
order, words 0 to 59 of each row in order. Beat b carries row b div 60 and
word w = b mod 60, and its byte i is row byte 8w + i. ``axis_tuser[i]`` is
set when column 8w + i failed C2, ``axis_tid`` is the sub-dataset number,
and ``axis_tlast`` is set on beat 3,839. The stream follows AXI4-Stream:
once ``axis_tvalid`` is high, it and the payload hold until
``axis_tready`` is high. With ``axis_tready`` held high the packet leaves
at one beat a cycle.

A half is drained, from the last lane byte of its sub-dataset to its
``axis_tlast`` beat, in at most 15,360 cycles at the worst correctable
load with ``axis_tready`` high, so that the next sub-dataset but one finds
it free. A half is free within 64 ``clk`` cycles after its ``axis_tlast``
beat. If the host holds ``axis_tready`` low long enough that a new
sub-dataset finds no free half, that sub-dataset is dropped (see the
header rules) and the stream itself is never corrupted. ``axis_tid`` shows
the host which sub-dataset is missing.

If memory BIST is requested while a packet is open (at least one beat sent
and the ``axis_tlast`` beat not yet sent), the beat that is presented
finishes, then one closing beat follows with ``axis_tdata`` = 0,
``axis_tuser`` = 0xFF, ``axis_tlast`` = 1 and the packet's ``axis_tid``.
If the presented beat is the ``axis_tlast`` beat, it ends the packet and no
closing beat follows. The core can restart from BIST before the host takes
these beats. The next packet then follows them, and its half stays
streaming until its own ``axis_tlast`` beat.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is five
consecutive bytes with ``ring_in_frame`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - bit 7: 1 for a write, 0 for a read; bit 6: 0; bits 5 to 0: register
       address
   * - 2
     - data bits 15 to 8
   * - 3
     - data bits 7 to 0
   * - 4
     - status: bit 0 served, bit 1 error, bits 7 to 2 passed on

Every byte and ``ring_in_frame`` reach ``ring_out_*`` one ``ring_clk``
cycle later. The node sends byte 0 on as the hop count minus one (modulo
256), and serves the frame when the hop count it receives is 0. For a
read, it replaces bytes 2 and 3 with the register's value; for a write, it
writes bytes 2 and 3 to the register and passes them on. It sets the
served bit, and sets the error bit for an unknown address or a write to a
read-only register (such a write changes nothing, and a read of an unknown
address returns 0). An error bit that arrives set stays set. A frame that
is shorter than five bytes writes nothing and gets no status. In a read,
those of bytes 2 and 3 that it has carry the register's value. Bytes after
the fifth are passed on unchanged.

.. list-table:: Registers (16 bits)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0x05B1
     - block identifier
   * - 0x01
     - CONTROL
     - read, write
     - 0x0001
     - bit 0 ENABLE: accept sub-datasets; other bits read 0
   * - 0x02
     - IDLE_LIMIT
     - read, write
     - 0x0100
     - idle time that closes a filling half, in units of 16 ``clk``
       cycles; 0 disables the idle rule
   * - 0x03
     - STATUS
     - read
     - 0x0000
     - bits 2 to 0: state of half 0, bits 6 to 4: state of half 1 (0 free,
       1 filling, 2 finishing C1, 3 in C2, 4 streaming)
   * - 0x04
     - SCRATCH
     - read, write
     - 0x0000
     - no function
   * - 0x10
     - HEADER_ERRORS
     - read
     - 0
     - bad headers
   * - 0x11
     - DUPLICATE_ROWS
     - read
     - 0
     - pairs dropped as a repeated row
   * - 0x12
     - DROPPED_ROWS
     - read
     - 0
     - pairs dropped while disabled, in BIST or with no free half
   * - 0x13
     - MISSING_ROWS
     - read
     - 0
     - rows not landed when their half closed
   * - 0x14
     - C1_CORRECTED_BYTES
     - read
     - 0
     - bytes corrected by C1
   * - 0x15
     - C1_FAILED_ROWS
     - read
     - 0
     - rows flagged by C1
   * - 0x16
     - C2_CORRECTED_BYTES
     - read
     - 0
     - bytes corrected by C2
   * - 0x17
     - C2_FAILED_COLUMNS
     - read
     - 0
     - columns that C2 could not correct
   * - 0x18
     - SUBDATASETS_OUT
     - read
     - 0
     - packets sent with ``axis_tlast``, closing beats included

The counters are 16 bits wide, count in the ``clk`` domain, stop at 0xFFFF
and are cleared by ``rst_n`` alone. A counter counts its event within 16
``clk`` cycles (a header from its service, MISSING_ROWS from the close,
SUBDATASETS_OUT from the ``axis_tlast`` beat), and the C1 and C2 counts of
a sub-dataset are complete before its first beat. STATUS and the counters
are read from copies that the node refreshes at least once in every 16
``ring_clk`` cycles plus 8 ``clk`` cycles, so a read returns a value at
most that old. A write to CONTROL or IDLE_LIMIT reaches the core within 16
``ring_clk`` cycles plus 8 ``clk`` cycles. A ring frame and a TAP access
that reach the node in the same ``ring_clk`` cycle are applied frame first,
so a TAP write to the same register stands.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures 0b0101. It has no boundary register, since the chip's pads carry
boundary scan. In Shift-IR and Shift-DR each rising edge of ``tck`` shifts
the selected register one place toward its least significant bit, taking
``tdi`` into its most significant bit. ``tdo`` is the register's least
significant bit and ``tdo_en`` is high in Shift-IR and Shift-DR, both
launched on the rising edge of ``tck``: you sample ``tdo`` at the next
rising edge. The instruction and the data registers' outputs are updated
at the falling edge of ``tck`` in Update-IR or Update-DR, as IEEE 1149.1
gives (the state diagram of the TAP controller and the update stages of
the instruction and test data registers), and cleared at the falling edge
in Test-Logic-Reset. Reaching Test-Logic-Reset by ``tms`` thus takes five
rising edges with ``tms`` high and the falling edge after the fifth. In
release 1.1 they were updated at the rising edge that leaves Update-IR or
Update-DR, half a period later, and cleared at the rising edge that
enters Test-Logic-Reset.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Effect
   * - 0b1111
     - BYPASS
     - 1-bit bypass, captures 0
     - none; the instruction after reset
   * - 0b1000
     - SCAN
     - bypass
     - test mode while it is the current instruction
   * - 0b1001
     - MBIST
     - MBIST (18 bits)
     - memory BIST request and result
   * - 0b1010
     - RING
     - RING (24 bits)
     - access to this node's registers
   * - others
     - BYPASS
     - bypass
     - none

MBIST data register: Capture-DR loads bit 0 BIST-active, bit 1 done and
bits 17 to 2 the pass bits of macros 0 to 15. The pass bits read 0 while
done is 0. Update-DR sets the BIST request when bit 0 of the shifted value
is 1 and clears it when bit 0 is 0. The request also clears when another
instruction is loaded and in Test-Logic-Reset.

RING data register: Update-DR starts an access with bit 23 = 1 for a
write, bits 21 to 16 the address and bits 15 to 0 the write data (bit 22
is 0). Capture-DR loads bit 23 done, bit 22 error, bits 21 to 16 the
address and bits 15 to 0 the read data (0 after a write) of the access
that the last Update-DR started. Note that Update-DR always starts an
access with the bits in the register, so a scan that goes from Capture-DR
to Update-DR without shifting writes the captured read data back to the
same address, because done stands in the write bit.

While the access is not done, Capture-DR loads 0 for error and read
data. An access is issued at the falling edge in Update-DR when the
previous one has finished, and otherwise waits. A later Update-DR replaces
a waiting command, so only the last one is issued, and an Update-DR at the
falling edge where the previous access finishes is issued at once, which
drops a waiting command.

Capture-DR shows the access done, with its result, when the rising edge of
``tck`` that leaves Capture-DR comes more than 3 ``tck`` cycles plus 3
``ring_clk`` cycles after the falling edge that issued it. The previous
access has finished, so that the next is issued at its Update-DR, once 3
``tck`` cycles plus 3 ``ring_clk`` cycles have passed since the Capture-DR
that showed it done. After Test-Logic-Reset the access that it forgot may
still be in progress for 6 ``tck`` cycles plus 6 ``ring_clk`` cycles, and a
command issued in that time waits for it. These bounds hold at every ratio
of the clocks, while the node is out of reset and not in test mode. They
do not cover a ring frame that the node serves in that time, which goes
first and adds one ``ring_clk`` cycle (see Where requests meet). An
earlier Capture-DR may show done = 0. In release 1.1 the first bound was
counted from the rising edge that leaves Update-DR and held only with
``ring_clk`` faster than about 8 ``tck`` periods for back-to-back
accesses, and the second was not stated.

Memory BIST
-----------

While the BIST request is set, the core stops taking sub-datasets (their
pairs are dropped and counted), closes an open packet as described under
Output stream, stops the decoders, holds every macro idle for one cycle and
then raises BIST-active. BIST runs March C- on all sixteen macros in
parallel through their BIST ports:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with words of all zeros and all ones, one operation a cycle, 5,120 cycles
for 512 words. Each macro's pass bit is cleared by any read that differs
from the expected word. Section Faults found by March C- of
:doc:`test_program` gives the element that finds each kind of fault.
Done rises when the run ends, within 5,200 cycles of BIST-active rising.
When the request clears, the core leaves BIST in
the reverse order, and the data path restarts empty: both halves free,
lanes waiting for a ``lane_start``. The last dropped number, the number
of the half that closed last (header rule 3) and the turn of the halves are
kept through BIST, and only ``rst_n`` clears them. Done and the pass bits keep their values until
the next run starts or ``rst_n``. No macro is accessed in the cycle before
or after BIST-active changes.

The core takes the request within 8 ``clk`` cycles of the falling ``tck``
edge that sets it, and restarts within 72 ``clk`` cycles of the one that
clears it, or of ``trst_n`` going low. A header served in between may find the core either running or
stopped. While the core is stopped for BIST, STATUS shows both halves free.

Scan and test mode
------------------

Test mode is high while SCAN is the current instruction. In test mode
``rst_n`` and ``ring_rst_n`` reach their registers directly, the release
synchronizers are held in reset, every clock gate is open, BIST-active is
held low, and every macro's functional enable is low while ``scan_en`` is
high. While ``scan_en`` is high, each rising edge of the shift clock moves
every chain one place from ``scan_in[n]`` toward ``scan_out[n]``. The
chains hold every register of the block except those of the TAP, the
synchronizers and BIST-active; their lengths, within one flop of
each other, and their order are given in the chain definition of the
hand-off. Leaving test mode resets the core and the ring node as ``rst_n``
and ``ring_rst_n`` would, because their synchronizers release only after
test mode falls. The TAP takes no acknowledge from the node while test
mode is high, so a RING access that is pending when SCAN is loaded is
performed after test mode ends, and the MBIST and RING registers read
undefined results in test mode.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two lanes present headers for one row in one cycle
     - the copy from the lane served first in the round-robin order of
       Track lanes lands, and the other is counted as a duplicate
   * - A ``lane_start`` that abandons an accepted pair, and a header for
       that row on another lane
     - a header whose last byte arrives in the cycle of the ``lane_start``
       or later finds the row free and is accepted. One that ended earlier
       may be served before the row is freed, so whether it is accepted or
       counted as a duplicate is free
   * - An ingest write and a C1 patch, C1 read or C2 access on one macro
     - the ingest write goes first and the other waits; they never address
       the same word, so the order is free
   * - A C1 patch of a half that is closing
     - C2 starts on a half only after C1 has written every patch of it
   * - A C2 patch and a stream read of one word
     - the stream starts after C2 has written every patch of the half, so
       it reads the patched word
   * - A ring frame and a TAP access in one ``ring_clk`` cycle
     - frame first, then TAP
   * - A counter event and a counter read
     - the read returns a copy at most 16 ``ring_clk`` cycles plus 8
       ``clk`` cycles old
   * - A write to CONTROL while pairs arrive
     - headers taken 16 ``ring_clk`` cycles plus 8 ``clk`` cycles after
       the write use the new
       value; earlier ones may use either
   * - The BIST request and a packet in progress
     - the packet is closed as described under Output stream
   * - A header and the close of its half in one cycle
     - the half closes first, so the header is dropped as belonging to the
       half that closed last
   * - The last byte of a row and the close of its half in one cycle
     - the row lands before the half closes. The row that completes the 64
       closes its half in the cycle of its last byte, so a header served in
       that cycle is dropped

Releases
--------

Release 2.2 is release 2.1 with two ways of losing data mended. Its
ports, registers and test logic are release 2.1's. What is seen at the
ports differs only as follows.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 2.1
     - Release 2.2
   * - A header served in the cycle before its lane's ``lane_start``
       arrives, or whose acceptance meets that ``lane_start``
     - may keep its row claimed with no release, so a later copy of the
       row in the same half is counted as a duplicate and the row never
       lands
     - is served like any other, and the ``lane_start`` releases its row
       as Track lanes states
   * - A BIST request that clears while the host holds ``axis_tready``
       low on a cut packet
     - the packet of the next sub-dataset to finish C2 is lost, and the
       end of the cut packet frees its half
     - the next packet follows the closing beat, as Output stream states

Release 2.1 is release 2.0 with the landing of rows mended. Its ports,
registers and test logic are release 2.0's. What is seen at the ports
differs only as follows.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 2.0
     - Release 2.1
   * - A row lands
     - when its last word has been written, three or more cycles after
       its last byte, so an idle or 128-cycle close refused rows whose
       bytes had all arrived
     - with its last byte, as Track lanes defines it
   * - Close on the 64th row
     - two cycles after the cycle of the row's last byte, plus a cycle for
       each word queued ahead of its last word
     - in the cycle of the row's last byte
   * - Last word of a landed row at the close
     - dropped
     - written, and the row is decoded by C1 and C2

Release 2.0 is the 140 MHz grade of release 1.2, in the same outline and
with the same pins. Its ports, registers, cycle counts and test logic are
release 1.2's. ``clk`` may run at any rate up to 140 MHz, where release
1.2 was rated at 115 MHz, and the same part is signed off at 115 MHz too.

Release 1.2 is release 1.1 with the TAP changed by an ECO on its routed
database. What is seen at the ports differs only as follows.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 1.1
     - Release 1.2
   * - Update of the instruction and data registers
     - rising ``tck`` edge that leaves Update-IR or Update-DR
     - falling ``tck`` edge in Update-IR or Update-DR
   * - Test-Logic-Reset by ``tms``
     - five rising edges with ``tms`` high
     - five rising edges and the falling edge after the fifth
   * - Lowest ``ring_clk``
     - a period of at most 7 ``clk`` periods
     - none
   * - Lowest ``tck``
     - a period of at most 8/3 ``ring_clk`` periods
     - none; ``tck`` may stop
   * - Minimum pulses
     - ``rst_n`` 4 ``clk``, ``ring_rst_n`` 4 ``ring_clk``, ``trst_n`` 2
       ``tck`` cycles
     - ``rst_n`` and ``ring_rst_n`` 4 cycles of ``clk`` and of
       ``ring_clk``, ``trst_n`` 4 ``ring_clk`` cycles
   * - Exchange with the core
     - 16 ``ring_clk`` cycles
     - 16 ``ring_clk`` cycles plus 8 ``clk`` cycles
   * - Test-Logic-Reset during a RING access
     - the request is withdrawn, and the node performs the access or not
     - the issued access is performed, a waiting one dropped
   * - MBIST register after ``rst_n`` asserts
     - done = 0 from the fourth rising ``tck`` edge
     - done = 0 from the second rising ``tck`` edge, the first undefined
   * - ``ring_rst_n`` during a RING access
     - counted on ``tck`` edges for a safe result
     - safe with ``tck`` at any rate or stopped
   * - RING access pending when SCAN is loaded
     - not stated
     - performed after test mode ends

