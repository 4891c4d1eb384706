SRAM model lockstep
===================

Since release 1.1 sign-off and the top-level bench take the testbench's
model of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``tb/dsb_sram_model.sv``) in
place of the kit's, on the word of its comment that it behaves as the
kit's. These runs compared the two models in lockstep (doc/test_program.rst,
"The SRAM model against the kit's").

What was run
------------

``make sram-lockstep sram-lockstep-fault``, seed
1, 4,000 random cycles, with the kit's functional model from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``
(``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist.v``, ``FUNCTIONAL`` defined), in the
four-state simulator on one thread. Both targets took 1.4 s together.

Comparison
----------

No difference was found. The run's closing lines:

.. code-block:: text

   sram-lockstep: functional port: 256 fill write-throughs, 542 writes, 641 reads, 323 write-throughs, 197 no-ops, 476 idle
   sram-lockstep: BIST port: 256 fill write-throughs, 435 writes, 566 reads, 271 write-throughs, 168 no-ops, 387 idle
   sram-lockstep: accesses on the unselected port, ignored: 755 functional, 907 BIST
   sram-lockstep: A_BIST_EN switched on 29 times and off 28 times, 114 quiet cycles, 0 rule breaks
   sram-lockstep: 2259 cycles with A_BIST_CLK tied to A_CLK, 2259 with it 2.0 ns late
   sram-lockstep: 13555 comparisons of A_DOUT, 13542 with the kit's A_DOUT fully known
   sram-lockstep: PASS, 4518 cycles compared, 13555 comparisons, 0 mismatches in 0 cycles

The 13 comparisons with an unknown ``A_DOUT`` are those before the first
read of a written word, where both models gave all ``x``. Seeds 2, 3, 7,
42, 1234 and 99999 also passed, and seed 5 with 50,000 random cycles
(151,555 comparisons).

Planted differences
-------------------

Each copy of the own model with one change failed the comparison, and
``sram-lockstep-fault`` passed:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - First mismatch
     - Mismatches (cycles)
   * - A write-through returns the word as it was before the write
     - cycle 4, a write-through of word 0
     - 4,981 (1,767)
   * - The BIST port writes with ``A_BM`` in place of ``A_BIST_BM``
     - cycle 262, a BIST write-through of word 257
     - 7,334 (2,543)
   * - A read with the port's enable low still reads
     - cycle 260, an idle functional cycle with ``A_REN`` high
     - 2,202 (807)
   * - The BIST port is clocked by ``A_CLK``
     - cycle 2,286, a BIST read in the half with the late ``A_BIST_CLK``
     - 469 (469)

.. code-block:: text

   sram-lockstep-fault: PASS, 4 planted differences found

The kit's timed model
---------------------

Once, by hand and outside CI, the same bench ran with the kit's model
without ``FUNCTIONAL``, so with its specify block. Every comparison 2 ns
after ``A_BIST_CLK`` and before the next edge matched, and the one 1 ns
after ``A_CLK`` differed in 1,773 cycles, where that comparison still saw
the kit's word from before the edge. The kit's timed model puts
``A_DOUT`` 1 ns after the edge (a single write-through showed it exactly
1 ns later) and the own model at the edge. This is the timing that the
lockstep does not cover, and that the timed replays take from the kit's
model.
