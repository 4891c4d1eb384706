First synthesis and C2_LANES
============================

The first synthesis of the whole design, at the slow corner with the
functional constraints, gave these counts (``make synth``, the synthesis
report ``build/flow/reports/synth_results.txt``):

.. list-table::
   :header-rows: 1

   * - C2_LANES
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack (ns)
   * - 8
     - 76,057
     - 15,704
     - 3,757,081
     - -1.92
   * - 4
     - 66,905
     - 18,884
     - 3,790,000
     - -1.98

Both are about twice the planned 31,000 instances. The planned count was an
estimate. Nothing was cut or added to meet it, and the limits' size bar
(1.5 times 62,000 synthesized cells) holds at either lane count. Four lanes
save 9,000 cells but add 3,200 registers, because each lane then keeps its
column's 64 received bytes so that a C2 patch is one masked write (the
condition for four lanes in the design review, DR-9). The area comes out
slightly larger at four lanes.

Cells by unit
-------------

The floorplan step counts the instances of each unit in the synthesized
netlist, buffers and ties apart (``build/flow/reports/synth_units.txt``,
after the fixes to C1 and the sequencer that followed the first run):

.. list-table::
   :header-rows: 1

   * - Unit
     - C2_LANES = 8
     - C2_LANES = 4
   * - u_c2
     - 37,414
     - 28,989
   * - u_ingest
     - 12,207
     - 12,139
   * - u_c1
     - 9,946
     - 9,788
   * - u_buffer
     - 3,795
     - 3,547
   * - u_streamer
     - 2,551
     - 2,517
   * - u_mbist
     - 1,892
     - 1,823
   * - u_sequencer
     - 1,760
     - 1,753
   * - u_ring
     - 1,559
     - 1,570
   * - u_counters
     - 650
     - 638
   * - u_tap
     - 474
     - 473
   * - top and reset synchronizers
     - 608
     - 529
   * - total
     - 72,856
     - 63,766

C2 is half of the design. Ingest is the second largest, because each of
its 16 lanes packs bytes into a 64-bit word with enabled registers and the
write port selects among 16 words.

Decision
--------

``C2_LANES`` is 4, which comes nearer the planned count. The condition of
the design review for four lanes holds: each lane keeps its column's 64
received bytes, and a C2 patch is one masked write with no read. The drain
was measured with the top-level testbench on a copy of the RTL with C2's
read tag pipeline at five stages (the fix that the C2 decoder needed at
that point), at the default seed:

.. list-table::
   :header-rows: 1

   * - Run
     - C2_LANES = 8
     - C2_LANES = 4
   * - ``workload``, worst drain of four sub-datasets (``FIGURE drain_cycles``)
     - 10,314
     - 13,186
   * - ``decode``, cases ``c2_erasures`` and ``mixed_c2``, from the last
       lane byte to ``axis_tlast``
     - not run
     - about 13,000 and 13,230

Both stay under the limit of 15,360 cycles, with about 2,100 cycles in
hand at four lanes. Placement at four lanes, with scan, clock gates and
ideal clocks, gave a worst slack of +0.448 ns at the slow corner on a
core of 5,664.96 x 1,398.60 um at 51.5% (68,061 synthesized cells).
These figures come from the runs before the C2 changes were final, and
the later records give the final ones.
