SRAM functional-pin patterns
============================

March C- drives only the BIST port of each macro, so the nets from the
functional registers to ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``,
``A_DIN`` and ``A_BM``, and from ``A_DOUT`` to the capture register, are
tested by no BIST run (design review DR-15). These patterns test them
through the scan chains. The STIL file is
``build/handoff/program/yardarm_dsb_sram.stil``, and you rebuild it from
any netlist and chain definition with ``make sram-patterns NETLIST=FILE
SCAN_CHAINS=FILE``.

How the patterns work
---------------------

The TAP loads SCAN, so test mode holds every clock gate open and
BIST-active low, and each macro takes its functional pins. Every pattern
is one chain load followed by two capture pulses with ``scan_en`` low. The
first pulse makes the access: the macro writes or reads the word that the
loaded request registers give. The second pulse takes ``A_DOUT`` into the
macro's capture register, which is on the chains, and the next load
unloads it. A write pattern therefore also checks that the read data did
not change, which catches a write-through from a stuck ``A_REN``.

All sixteen macros get the same access in the same pulse, because each
half has its own address, data and mask registers and every macro has its
own select registers. The file holds 30 patterns and a last unload:

.. list-table::
   :header-rows: 1

   * - Patterns
     - Accesses
     - Pins they exercise
   * - 0 to 3
     - write 0x5555... to word 341, read it, write 0xAAAA..., read it
     - every ``A_DIN`` and ``A_DOUT`` bit at 0 and at 1
   * - 4 to 8
     - clear word 170 and read it, write ones with byte mask 0x55 and read,
       write 0xFF00FF00... with byte mask 0xAA and read
     - every ``A_BM`` bit at 0 and at 1, each time over a bit that the
       write would flip
   * - 9 to 29
     - write word 0 and the nine words 2^k with distinct data, then read
       all ten back
     - every address bit at 0 and at 1 against the known word 0

A read loads the complement of the stored word into the write data, so
that a stuck ``A_WEN`` writes a different word.

Generator
---------

The generator reads the netlist, the cell functions from the Liberty and
the chain definition. It does not rely on register names. For every
functional input pin it traces the logic back to the scan flops, and it
finds the scan flops that take each ``A_DOUT`` bit by tracing forward. On
the frozen layout 2,080 pins come from one flop through buffers and
inverters, and 160 (``A_MEN`` and ``A_ADDR``) through logic of two or three
flops with ``scan_en`` and BIST-active. For each pin the generator searches
the values of the free flops of its cone until the pin takes the level
that the access needs, then simulates the whole netlist in three-valued
logic through both pulses, with the kit's macro behaviour, and stops if
any pin differs, if the second pulse would access a macro, or if a clock
gate is not held open. It also checks that ``A_MEN`` and ``A_BIST_MEN`` of
every macro are low in shift with all chains unknown. Flops that no
access concerns are loaded with 0 and masked in the unload.

Results
-------

These runs used the routed netlist and chain definition of the frozen
layout (``7_final.v`` and ``yardarm_dsb.chains``). The replay ran in the
simulator in four states with the kit's cell and SRAM models, timing off,
on 4 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make sram-patterns``
     - 30 patterns and a last unload, 29,696 capture strobes
     - 20 to 25 s
   * - ``make sram-replay``
     - PASS, 0 misses in 30,909 strobes (the capture strobes and the
       TAP's ``tdo`` and ``tdo_en``)
     - 30 to 40 s, of which 5 to 7 s simulation
   * - ``make sram-faults``
     - each of four stuck pins on macro 11 fails the replay, and every
       reported miss names macro 11
     - 56 s

The generator reported on the frozen netlist::

  sram-patterns: shift: A_MEN and A_BIST_MEN of all 16 macros are 0 with the chains unknown
  sram-patterns: capture: every clock gate is held open by its test enable
  sram-patterns: cones: 2080 pins from one scan flop, 160 through logic of several
  sram-patterns: observers: 1024 scan flops take A_DOUT, 1024 of them from one bit; 1024 of 1024 A_DOUT bits reach a scan flop
  sram-patterns: pins observed at both levels: 3264 of 3296; stuck-at faults detected: 6544 of 6592

Both targets also passed in a fresh clone of the repository, together in
58 s. The patterns written from the placed netlist of the same layout
(``4_3_place.v``, 79,057 instances, no clock trees) gave the same counts,
and their replay on that netlist passed.

.. list-table:: Planted faults on ``u_buffer.g_macro[11].u_sram.u_macro``
   :header-rows: 1

   * - Pin tied
     - Misses
     - First miss
   * - ``A_DIN[37]`` at 1
     - 9
     - ``capture_q[37]`` in the read of pattern 1, expected L, seen H
   * - ``A_BM[20]`` at 0
     - 29
     - ``capture_q[20]`` in the read of pattern 1, expected H, seen X
       (the bit was never written)
   * - ``A_ADDR[6]`` at 1
     - 32
     - ``capture_q[2]`` in the read of word 0 (pattern 20), expected L,
       seen H
   * - ``A_MEN`` at 0
     - 1,856
     - ``capture_q[2]`` in the read of pattern 1, expected H, seen X

The replay bench reports misses by pattern, vector and ``scan_out`` bit,
and prints the first 20. ``tests/sram/sram_misses.py`` maps each of them to
its capture flop and macro with the strobe map that is written with the
STIL file.

The same recipe also failed the replay for ``A_REN`` at 0, ``A_WEN`` at 0
and ``A_BIST_EN`` at 1 on macro 11 (1,856 misses each, all in macro 11).

Pin coverage
------------

A pin counts as observed when the patterns catch it stuck at 0 and stuck
at 1. The count comes from the generator's pin faults on the macro model,
with the captured words of the good run as reference. A power-up word is
unknown but fixed, so a fault is also counted when it would make one
unknown bit read as both levels. Only the eight faults above were
simulated on the netlist.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pins (16 macros)
     - Observed
     - Stuck-at faults caught
   * - ``A_DIN``
     - 1,024
     - 1,024
     - 2,048
   * - ``A_BM``
     - 1,024
     - 1,024
     - 2,048
   * - ``A_DOUT``
     - 1,024
     - 1,024
     - 2,048
   * - ``A_ADDR``
     - 144
     - 144
     - 288
   * - ``A_WEN``, ``A_REN``, ``A_CLK``
     - 48
     - 48
     - 96
   * - ``A_MEN``
     - 16
     - 0
     - 16 (stuck at 0)
   * - ``A_DLY``
     - 16
     - 0
     - 0
   * - Total
     - 3,296
     - 3,264
     - 6,544 of 6,592

Two pins cannot be tested this way:

* ``A_DLY`` is tied high by a tie cell. It sets the macro's internal read
  timing, which the model ignores and which a capture at the shift clock
  rate cannot see.
* ``A_MEN`` stuck at 1 changes nothing in capture, because the wrapper
  drives it low only while ``scan_en`` or BIST-active is high, and the
  macro does nothing with ``A_MEN`` high and both ``A_WEN`` and ``A_REN``
  low. In BIST the macro takes ``A_BIST_MEN`` instead. The fault acts only
  in shift, where it writes whatever the chains hold into the array. The
  replay did fail with it (741 misses in macro 11), but it is not counted,
  because what it writes depends on the chain contents during shift, which
  the generator does not model.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``make sram-faults SRAM_FAULTS='A_DLY=0'``, a fault that the
       patterns cannot see
     - FAIL, ``the replay did not fail`` and ``A_DLY stuck at 0 MISSED``
   * - Generator run without the TAP's test mode held
     - FAIL, ``223 clock gates not held open``
   * - ``make sram-patterns`` with a netlist that does not exist
     - FAIL, no rule to make the netlist

Not checked
-----------

The patterns were first generated and replayed on the frozen layout's
netlist. After the reset handshake fixes they were generated again from
the final netlist of the release layout, where ``make sram-replay``
passed with 0 misses in 30,905 strobes and ``make sram-faults`` caught all
four planted faults in macro 11, and ``make signoff`` repeats both on
every build. The replay has no
timing, so the capture pulses were not simulated at speed, and no
tester has run the file. All sixteen macros are accessed on one clock edge,
four times as many as the busiest functional cycle, and the IR drop of
that edge was not analysed.
