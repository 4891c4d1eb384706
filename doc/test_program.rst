Test program
============

The test program of Yardarm-DSB is four STIL files (IEEE 1450-1999) at
the block's ports. ``make test-program`` writes three of them into
build/handoff/program/ from the netlist's port list and the scan chain
definition, and ``make program-replay`` replays each file, as written, on
the netlist in the simulator. The files are what the chip's test team
receives. They map the block's ports to the chip's pads and add the chip's
own setup.

.. list-table::
   :header-rows: 1

   * - File
     - Patterns
     - Purpose
   * - ``yardarm_dsb_scan.stil``
     - ``chain_flush``, ``reset_capture``
     - scan protocol, chain test and a capture under reset
   * - ``yardarm_dsb_mbist.stil``
     - ``mbist``
     - March C- on all sixteen macros, with the pass bit of each
   * - ``yardarm_dsb_ring.stil``
     - ``ring_access``
     - a write and read-back of SCRATCH through the TAP
   * - ``yardarm_dsb_sram.stil``
     - 30 RAM-sequential patterns
     - a write and read-back of every macro through its functional pins

``make sram-patterns`` writes the fourth, and ``make sram-replay`` replays
it with the same testbench. Its patterns and their pin coverage are in
the run record "SRAM functional-pin patterns".

Every file declares every port bit as a signal (``"lane_data[5]"``), with
the groups ``all_in``, ``all_out``, one group for each bus, and ``_si`` and
``_so`` for the scan ports. Each pattern starts by setting every input and
leaves every output unchecked until a strobe is wanted, so a pattern does
not depend on the one before it.

Every file opens as a tester would after power-up, with one ``tap`` vector
in which ``clk``, ``ring_clk`` and ``tck`` are stopped and ``rst_n``,
``ring_rst_n`` and ``trst_n`` are low, and each pattern of the scan file
opens the same way. No clock edge comes until 50 ns after the resets are
asserted. Keep this vector when you write new patterns. The resets are
asynchronous and the block starts from an unknown state, so the reset
values take several nanoseconds to spread through the logic, and a clock
edge in that time breaks the registers' setup checks (see Timed replay
below).

Waveform tables
---------------

Every input other than a clock changes at 0 ns of its vector. Outputs are
strobed once in each vector, before the clock edge of that vector, so a
strobe sees what the previous edge launched. ``P`` is a clock pulse and
``0`` a stopped clock.

.. list-table::
   :header-rows: 1

   * - Table
     - Period
     - Clock pulses
     - Strobe
   * - ``tap``
     - 50 ns (``tck`` at 20 MHz)
     - ``tck`` rises at 25 ns and falls at the next vector's start,
       ``clk`` and ``ring_clk`` rise at 5 ns and fall at 30 ns
     - 20 ns
   * - ``core``
     - 8.695 ns (``clk`` at 115 MHz)
     - ``clk`` rises at 4.35 ns and falls at the next vector's start
     - 3 ns
   * - ``shift``
     - 40 ns (25 MHz)
     - ``clk`` and ``ring_clk`` together, rising at 20 ns, falling at the
       next vector's start
     - 10 ns
   * - ``capture``
     - 40 ns (25 MHz)
     - as ``shift``
     - 10 ns

The block launches ``tdo`` on the rising edge of ``tck``, and the chip's
TAP path retimes it on the falling edge, which is the start of the next
vector. The ``tdo`` strobe at 20 ns sees the same bit in both cases.

In the ``tap`` table ``clk`` and ``ring_clk`` run at 20 MHz where a
pattern pulses them, because one tester period then serves all three
clocks. The BIST pattern stops ``clk`` during TAP vectors and runs it at
115 MHz in ``core`` vectors only, so its cycle count is exact.

Scan file
---------

``ScanStructures`` lists the sixteen chains with their ports and lengths
from the chain definition. The lockup latches pass their bit on in the
same cycle and add no shift.

The macro ``test_setup`` starts with the power-up vector, holds
``trst_n`` low for two ``tck`` cycles with ``tms`` high and then releases
all three resets. It moves the TAP to Run-Test/Idle and loads SCAN
(0b1000), expecting the instruction capture 0b0101 on ``tdo``. ``rst_n``
and ``ring_rst_n`` stay high from then on, since in test mode they act on
the registers directly. With the clocks stopped, this first reset is
shorter than the minimum lengths in "Yardarm-DSB interface", section
Clocks and resets, which is enough here because every chain flop is
loaded through the chains before it is read.

The procedure ``load_unload`` raises ``scan_en`` in one vector
with the clocks stopped and then shifts once for every bit of the longest
chain. ``capture`` gives one pulse on both clocks with ``scan_en`` low.

Scan data in a ``Call`` lists the first bit shifted in first, which ends
in the flop next to ``scan_out``, and the first bit out first, which is
that same flop's value before the first shift. A chain shorter than the
longest is padded, its scan-in before its data (with its first bit) and
its scan-out after it (with ``X``).

The chain bit of a flop is the flop's own value. The 24 registers that
reset to 1 are held inverted in flops that reset to 0, so their chain bit
is the complement of the register value. Note this when you write patterns
that load registers through the chains.

.. list-table:: ``chain_flush`` and ``reset_capture``
   :header-rows: 1

   * - Step
     - Table
     - Vectors
     - Time (us)
   * - Select SCAN through the TAP
     - ``tap``
     - 21
     - 1.05
   * - Load 0011 into every chain (each chain starts at another phase)
     - ``shift``
     - 1,190
     - 47.60
   * - Load again and unload the first load
     - ``shift``
     - 1,190
     - 47.60
   * - End of shift
     - ``shift``
     - 1
     - 0.04
   * - Select SCAN through the TAP
     - ``tap``
     - 21
     - 1.05
   * - Load the opposite of every reset value
     - ``shift``
     - 1,190
     - 47.60
   * - Capture with ``rst_n`` and ``ring_rst_n`` low
     - ``capture``
     - 1
     - 0.04
   * - Unload the reset values
     - ``shift``
     - 1,190
     - 47.60
   * - End of shift
     - ``shift``
     - 1
     - 0.04

In release 2.2 (longest chain 1,189 flops) the file takes 192.6 us on
the tester. Outside a reset the result of a
capture needs simulation to predict, so the file's only capture is taken
under reset, which also shows that both resets act directly in test mode.

Memory BIST file
----------------

The pattern resets every domain from the power-up vector, selects MBIST
(0b1001), reads the 18-bit MBIST register with no run (all zeros), and
requests the run by shifting 1 into bit 0. The two polls that follow
bracket the run. The first comes 5,120 ``clk`` cycles after the request,
where March C- cannot have ended, and expects BIST-active set and done
clear. The second comes 5,200 cycles after the request and expects done
and all sixteen pass bits set. The pattern then clears the request and
reads the kept result once more.

Each register scan is preceded by four Run-Test/Idle cycles. The TAP takes
done through a two-flop synchronizer and the pass bits on the cycle after
done is seen, and shows done together with them from then on. With ``clk``
stopped only ``tck`` moves them forward.

.. list-table:: ``mbist``
   :header-rows: 1

   * - Step
     - ``tap`` vectors
     - ``core`` vectors
     - Time (us)
   * - Reset every domain
     - 13
     - 20
     - 0.82
   * - Select MBIST and read the idle result
     - 43
     -
     - 2.15
   * - Request the run
     - 27
     -
     - 1.35
   * - Run March C-
     -
     - 5,120
     - 44.52
   * - Poll, active and not done
     - 27
     -
     - 1.35
   * - Run to the end of the limit
     -
     - 80
     - 0.70
   * - Poll, done with sixteen pass bits
     - 27
     -
     - 1.35
   * - Clear the request
     - 27
     - 20
     - 1.52
   * - Read the kept result
     - 29
     -
     - 1.45

The file takes 55.21 us on the tester, 193 ``tap`` vectors (192 ``tck``
cycles) and 5,240 ``clk`` cycles. On the frozen layout's netlist, done was
seen at the first poll when that poll came 5,132 ``clk`` cycles after the
request, and not at 5,131, so the run ended in the 5,132nd cycle, within
the specification's 8,000. The generator's ``--first-poll N`` option moves
the first poll (``make program-replay PROGRAM_ARGS='--first-poll N'``),
and this is how the figure was found. The file keeps 5,120 and 5,200 so
that a change of a cycle or two in the request's path does not fail it.

Faults found by March C-
------------------------

Each collar compares every read with the word that March C- last wrote,
so a macro fails at the first read that differs from a fault-free macro.
The run issues one operation a cycle on the BIST port, and the operations
of each element take these BIST accesses, counted from 0 after
``A_BIST_EN`` rises:

.. list-table::
   :header-rows: 1

   * - Element
     - Operations
     - BIST accesses
   * - M0
     - up(w0)
     - 0 to 511
   * - M1
     - up(r0, w1)
     - 512 to 1,535
   * - M2
     - up(r1, w0)
     - 1,536 to 2,559
   * - M3
     - down(r0, w1)
     - 2,560 to 3,583
   * - M4
     - down(r1, w0)
     - 3,584 to 4,607
   * - M5
     - up(r0)
     - 4,608 to 5,119

The ``mbist_faults`` run of the top-level testbench plants four faults,
each in its own macro, and every other macro is fault-free. The faults
come from the SRAM model of the testbench (``tb/dsb_sram_model.sv``),
which sign-off also takes in place of the kit's model. It behaves as the
kit's model until a plusarg names a macro by the N of its instance
``g_macro[N]``, in the RTL and in both netlists:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
   * - ``+sram_stuck_at_0=MACRO:BIT``
     - data bit read as 0 at every word
   * - ``+sram_stuck_at_1=MACRO:BIT``
     - data bit read as 1 at every word
   * - ``+sram_address_stuck=MACRO:BIT``
     - address bit held at 0 in the decoder, so that a word with the bit
       set reaches the word with it clear
   * - ``+sram_transition=MACRO:WORD:BIT``
     - one cell that a write cannot raise from 0 to 1

The model prints the first BIST read of a faulty macro that differs from
a fault-free one. The testbench reads the same plusargs, so it expects
exactly the named macros to fail. You can run it with ``make
sim-mbist_faults``, which takes the plusargs from ``design.json``.

.. list-table:: Faults of the ``mbist_faults`` run and the element that finds each
   :header-rows: 1

   * - Fault
     - Macro (half)
     - First wrong read
     - Element
   * - data bit 5 stuck at 1
     - 11 (1)
     - access 512, word 0
     - M1, r0
   * - address bit 4 held at 0
     - 6 (0)
     - access 544, word 16, which reads the 1s written to word 0
     - M1, r0
   * - data bit 37 stuck at 0
     - 0 (0)
     - access 1,536, word 0
     - M2, r1
   * - word 300, bit 60 cannot rise
     - 13 (1)
     - access 2,136, word 300
     - M2, r1

The accesses are those that the model printed in the run, which were the
same in the four-state simulator (``make sim-mbist_faults``, seed 1) and in
the sign-off bench. They follow from the sequence: r0 in M1 is the first
read of a 0, and r1 in M2 the first read of a 1. An address bit held at 1
would also fail in M1, because the w1 of a lower word lands in the upper
one before M1 reads it. A cell that cannot fall from 1 was not planted.
It fails in M1 if it holds 1 before the run, since the w0 of M0 is then
lost, and otherwise in M3.

The run requests BIST twice. In the first run a poll whose Capture-DR
comes at most 5,120 ``clk`` cycles after the request must show BIST-active
without done, because March C- alone takes 5,120 cycles, and the next
poll must show done with the expected pass bits. In the second run a poll
at most 5,200 cycles after the request must show done with the same pass
bits. After each run the request is cleared and the result read once
more. The pass bits of the run's faults are 0xD7BE.

The SRAM model against the kit's
--------------------------------

Sign-off and the top-level bench take ``tb/dsb_sram_model.sv`` in place of
the kit's model, so ``make sram-lockstep`` checks that it behaves as the
kit's. The bench ``tests/sram/dsb_sram_lockstep_tb.sv`` drives the kit's
functional model of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (its two Verilog
files, read from ``$PDK_ROOT/ihp-sg13g2`` with ``FUNCTIONAL`` defined) and
the own model with the same pins, and compares ``A_DOUT`` of both with
``!==`` three times a cycle: 1 ns after ``A_CLK`` rises, 2 ns after
``A_BIST_CLK`` rises and just before the next edge. Both models have the
same module name, so the own model runs as a copy in
``build/sram_lockstep`` with only its module line renamed
(``tests/sram/lockstep_model.py``). The bench stops if ``u_kit`` is not
the kit's model, or if the own model has a fault planted or a fault
plusarg is given. It ends with ``sram-lockstep: PASS`` or ``FAIL`` and the
counts of cycles, comparisons and mismatches. ``SRAM_LOCKSTEP_SEED`` (1)
and ``SRAM_LOCKSTEP_CYCLES`` (4,000) set the seed and the random cycles.

The run reads four unwritten words, writes every word through (half on
each port), and then makes random cycles. In each the selected port makes
a write, a read, a write-through, an enabled cycle with neither write nor
read, or an idle cycle with ``A_MEN`` low, at random masks (all bits,
none, whole bytes, random bits, one bit), mostly at eight words so that
reads find recent writes. The unselected port's pins are all random, so
it presents accesses that both models must ignore. ``A_BIST_EN`` changes
every 10 to 150 cycles. The bench keeps the macro's rules: ``A_DLY`` is
tied to 1, the last edge before and the first edge after a change of
``A_BIST_EN`` have ``A_MEN`` and ``A_BIST_MEN`` low, and the inputs change
while both clocks are low, 2 ns or more from any edge. In the first half of
the run ``A_BIST_CLK`` is ``A_CLK``, as ``rtl/dsb_sram.sv`` wires them, and
in the second it rises 2 ns later, so that a port clocked by the other
port's clock differs.

``make sram-lockstep-fault`` runs the same bench with four copies of the
own model, each with one change: a write-through returns the old word,
the BIST port writes with ``A_BM``, a read with ``A_MEN`` low still
reads, and the BIST port takes ``A_CLK``. It passes only when each run
ends with mismatches. The counts are in the run record "SRAM model
lockstep".

The comparison does not cover:

* Timing. Both models run without delays or timing checks. The kit's
  timed model puts ``A_DOUT`` 1 ns after the edge, with setup, hold and
  width checks, where the own model has neither; the timed replays use
  the kit's model.
* Power pins (``VDD``, ``VDDARRAY``, ``VSS``) and ``A_DLY``, which the
  functional models do not have or do not read.
* The macro's rules themselves: accesses next to a change of
  ``A_BIST_EN``, inputs moving at an edge, unknown or floating inputs.
  What either model does then was not compared.
* The other macros of the kit and the own model's planted faults, which
  are meant to differ.

Ring access file
----------------

After the power-up vector the pattern runs all three clocks from the
``tap`` table for four vectors with the resets still low, releases them,
selects RING (0b1010) and scans the 24-bit RING register three
times. The first scan writes 0xA5C3 to SCRATCH (0x04) and captures the
reset state (all zeros). The second starts a read of SCRATCH and captures
the write's result (done, address 0x04, data 0). The third captures the
read (done, address 0x04, data 0xA5C3). Eight Run-Test/Idle cycles before
the second and third scans put 11 ``tck`` cycles between the edge that
leaves Update-DR and the edge that leaves the next Capture-DR. The bound
in section TAP of the interface asks for 7 with ``ring_clk`` at 20 MHz
(release 1.2 counts it from the falling edge in Update-DR, which leaves
half a cycle more).
``--ring-value`` changes the data.

.. list-table:: ``ring_access``
   :header-rows: 1

   * - Step
     - ``tap`` vectors
     - Time (us)
   * - Reset every domain
     - 13
     - 0.65
   * - Select RING
     - 16
     - 0.80
   * - Write SCRATCH
     - 33
     - 1.65
   * - Read SCRATCH, capture the write
     - 37
     - 1.85
   * - Capture the read
     - 39
     - 1.95

The file takes 6.90 us on the tester.

Replay
------

``make program-replay`` reads each file back with the project's STIL
reader, expands its macros, procedures, loops and shifts to one record for
every input change and every strobe, and writes them for ``$readmemh``
together with the ports of the top module. The testbench
``tests/program/stil_replay_tb.sv`` drives the netlist's ports at the
recorded times and compares every strobe with ``!==``, so an unknown value
is a miss. A miss prints the pattern, vector, signal, expected and seen
value, and the run ends with ``stil-replay: PASS`` or a failure. The
netlist runs with the kit's cell and SRAM models and no timing, from an
unknown state, as the other netlist checks do. Timed replay, below, runs
the same files with the routed delays. ``make program-faults``
replays three planted faults and passes only when each replay runs to its
end and reports misses.

Set ``NETLIST`` and ``SCAN_CHAINS`` to choose the netlist and chain
definition. Their defaults are the placed netlist and the chain definition
of build/flow. ``make handoff`` writes the files from the final netlist,
and ``make signoff`` replays them with the faults on it.

The figures below come from ``make program-replay program-faults
NETLIST=build/flow/7_final.v``, seed 1, on the routed netlist and chain
definition of the ``record2`` layout, with the files written by that call.

.. list-table:: Replays on the final netlist
   :header-rows: 1

   * - File
     - Vectors
     - Strobes
     - Misses
     - Run time (s)
   * - ``yardarm_dsb_scan.stil``
     - 4,781
     - 42,423
     - 0
     - 3
   * - ``yardarm_dsb_mbist.stil``
     - 5,433
     - 5,543
     - 0
     - 2
   * - ``yardarm_dsb_ring.stil``
     - 138
     - 212
     - 0
     - under 1

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - File replayed
     - Misses
     - Run time (s)
   * - Scan data pin of chain 3, stage 600, tied low in a copy of the
       netlist
     - scan
     - 591
     - 3
   * - ``A_DOUT[37]`` of macro 5 held low in a copy of the netlist
     - BIST
     - 3 (the pass bit of macro 5 in three reads)
     - 2
   * - Last high ``tdo`` strobe expected low in a copy of the ring file
     - ring
     - 1
     - 1

The two targets took 36 s together, including the writing of the files.

The converter also refuses a file whose scan data differs in length from
its chain. A copy of the frozen layout's scan file with one bit removed from chain 5 was
refused with "1185 bits of scan data for scan_in[5], chain chain_5 has
1186".

Timed replay
------------

``make timed-replays`` replays the same four files on the routed netlist
with the layout's delays, at the slow and at the fast corner. ``make sdf``
writes the delays as ``build/flow/7_final_slow.sdf`` and
``7_final_fast.sdf`` from the final database and parasitics, one corner a
session, with the capacitance scaled as sign-off extracts it (1.12 at
slow, 0.88 at fast). The netlist runs with the kit's cell and SRAM models
and their specify blocks, so every setup, hold, recovery, removal and
width check of the cells and macros is made, and a violation drives the
register to X. As in the untimed replays, the netlist starts from the
unknown state and the testbench draws nothing at random, so the seed
(``NETLIST_SIM_SEED``) does not change a run: on release 2.0's netlist and
SDFs, seeds 2 and 3 gave the same replay lines as the release run's
seed 1.

The testbench strobes at the times of the waveform tables. The converter
prints the time from each clock's rising edge to the strobe, and refuses a
table that strobes at an edge, because a timed netlist has no settled
output there. In the four files the strobe comes 30 ns after the shift
clock, 15 ns after ``clk`` in ``tap`` vectors and 7.345 ns after ``clk``
in ``core`` vectors.

A run passes when every strobe matches, the SDF has annotated every cell
with no parse error, and no timing check is violated anywhere in the
file, including the first vectors under reset. The result line gives the
counts, with the violations by check in parentheses (``setup=3``)::

  ring-slow: PASS, 212 strobes, 0 misses, 343097 timing checks, 0 violations (none)

The power-up vector keeps the reset clear of the first clock edge. When
the ring file still pulsed ``clk`` and ``ring_clk`` at 5 ns of its first
vector, with the resets asserted at 0 ns, the slow corner gave 728 setup
violations at that edge.

``make timed-replay-fault`` replays the scan file with a copy of the slow
SDF in which the flop at stage 600 of chain 3 takes 45 ns from clock to
output, longer than the 40 ns shift period, and passes only when that
replay fails. The results and run times are in the run record "Timed
replays of the test program".

Writing other pattern files
---------------------------

``tests/program/stil.py`` writes and reads the files, and its opening lines
describe its use. A new pattern file can take the signals and tables from
``Block`` in ``tests/program/make_program.py`` and the ``load_unload`` and
``capture`` procedures of the scan file, and replays with the same
testbench through ``tests/program/stil_vectors.py``. The reader takes the
statements that the writer produces: ``W``, ``V``, ``C``, ``Loop``,
``Shift``, ``Call``, ``Macro`` and annotations, with times in ns or ps and
the events D, U, Z, N, L, H, X and T.

``make program-self-test`` writes and reads a small file with two tables
of different periods and two chains of different lengths, and checks the
expanded vectors, the padding and the event times. Every ``make
test-program`` runs it first. It was seen to fail on a copy of the library
that padded scan-out data before the data instead of after it.

Not covered
-----------

* ``make program-replay`` runs without timing and checks the order of
  the events in each table. The margins are checked only by the timed
  replays, at two corners without on-chip variation, and only for the
  data that these files shift and capture.
* A poll in the BIST file is a fixed wait and one read. The file has no
  ``MatchLoop``, and the reader does not take one.
* ``make signoff`` replays the files on the final netlist of each build.
* ``make sram-lockstep`` compares the own SRAM model with the kit's
  functional model only, without timing (see "The SRAM model against the
  kit's").
