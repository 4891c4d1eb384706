Sign-off of the BIST result fix
===============================

The run ``record2`` signed off commit ``43d7f26`` from a clean clone with
``make signoff SIGNOFF_RUN=record SIGNOFF_FLAGS="--record -j 4"``. The RTL
has the BIST result fix (design review DR-22), the crossing assertions of
DR-16 and DR-20 and the testbench changes for mutants 24 and 111. The
layout was rebuilt from synthesis. It gave SIGNOFF PASS, every own check
passed, and the figures went into ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    3 of 3 items passed, 176 s
   PASS  antenna      1 of 1 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  crossings    17 of 17 items passed, 681 s
   PASS  grid         7 of 7 items passed, 1405 s
   PASS  power        5 of 5 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  lvs          10 of 10 items passed, 1932 s
   PASS  macros       7 of 7 items passed, 2094 s
   PASS  bench        16 of 16 items passed, 2183 s
   PASS  parasitics   3 of 3 items passed, 2255 s
   PASS  electrical   28 of 28 items passed, 2256 s
   PASS  corners      15 of 15 items passed, 2263 s
   PASS  slack        63 of 63 items passed, 2263 s
   PASS  routing      6 of 6 items passed, 2294 s
   PASS  coverage     3 of 3 items passed, 2597 s
   PASS  ir           2 of 2 items passed, 2689 s
   PASS  exceptions   3 of 3 items passed, 2862 s
   PASS  constrained  26 of 26 items passed, 2863 s
   PASS  clocks       33 of 33 items passed, 2863 s
   PASS  sdc          31 of 31 items passed, 2864 s
   PASS  gatesim      22 of 22 items passed, 3447 s
   PASS  rtl          7 of 7 items passed, 3615 s
   PASS  mutants      2 of 2 items passed, 3797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       13 of 13 items passed, 634 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yardarm_dsb: 30 passed; not applicable: frozen, rebuilt, levels, record

Attempts
--------

The clone was first made at commit ``6c766b8``, and ``make signoff`` built
synthesis to GDS in it. The sign-off failed ``electrical`` with one load
over its limit at the slow corner in every mode:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer.g_channel[2].u_merge.merge_q[44]$_DFF_PN0_/Q 302.6 fF (at most 300)

Sign-off reads the slow corner at 1.12 times the nominal extraction, so
the net was about 270 fF nominal, and the routed ECO's last
``repair_design``, with a margin of 15%, repairs only from 255 fF. The
margin of that repair is now 25% (``flow/eco.tcl``). It resized 21 cells
and inserted 17 buffers, and setup and hold at the flow's last report were
unchanged (+0.920 ns and +0.078 ns). The clone then moved to ``43d7f26``,
and make ran again from the ECO stage, since the stamps hold the
checksums of every stage's inputs. In the first attempt at that commit
the system ran out of memory during the sign-off's faults check, with the
kit's extra DRC rules running beside it, and ended both. The sign-off ran
again with ``-j 4``, and the extra rules ran again on their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Electrical
     - Setup (ns)
     - Hold (ns)
     - Hold buffers
   * - ``6c766b8``, ECO load margin 15%
     - 25 of 28, 302.6 fF at one pin
     - +0.729
     - +0.069
     - 2.31%
   * - ``43d7f26``, ECO load margin 25%
     - 28 of 28
     - +0.914
     - +0.069
     - 2.31%

Own checks
----------

.. code-block:: text

   check: skew PASS, worst 0.454 ns against 0.6 ns
   check: hold buffers of 7_final: 5651 cells, 43596 um2 of 1890079 um2 cell area, 2.31% against 10.0%
   scan shift: PASS               16 chains, 18,919 flops, 3 lockup latches, longest chain 1,183
   reset x: PASS                  RTL and final netlist
   mbist: PASS                    FIGURE bist_cycles 5175, pass bits 0xffff
   mbist: PASS                    macro 5 held faulty, pass bits 0xffdf
   program-replay: scan PASS, mbist PASS, ring PASS
   program-faults: chain caught, macro caught, strobe caught
   sram-replay: PASS              0 misses in 30,905 strobes
   sram-faults: A_DIN[37], A_BM[20], A_ADDR[6], A_MEN of macro 11 caught
   check: shift capture PASS, 151 capture paths from clk into ring_clk timed in shift

Worst paths
-----------

``scripts/path_excerpts.py build/signoff/record 3`` gives the three worst
setup paths at the slow corner and hold paths at the fast corner of each
mode, with the number of stages and the largest stage of each data path.

.. code-block:: text

   setup bist slow_1p08V_125C
        0.914 ns  clk        axis_tready -> u_streamer.out_data_q[41]$_DFFE_PN0P_
                15 stages, 3.030 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
        0.920 ns  clk        axis_tready -> u_streamer.out_data_q[37]$_DFFE_PN0P_
                15 stages, 3.025 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
        0.948 ns  clk        axis_tready -> u_streamer.out_data_q[22]$_DFFE_PN0P_
                15 stages, 2.996 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
   hold bist fast_1p32V_m40C
        0.069 ns  clk        u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[14].u_sram.u_macro
                4 stages, 0.216 ns; largest 0.132 ns at u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.093 ns  clk        u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.u_macro
                4 stages, 0.286 ns; largest 0.202 ns at u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.094 ns  clk        u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                4 stages, 0.282 ns; largest 0.177 ns at u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   setup func slow_1p08V_125C
        0.914 ns  clk        axis_tready -> u_streamer.out_data_q[41]$_DFFE_PN0P_
                15 stages, 3.030 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
        0.920 ns  clk        axis_tready -> u_streamer.out_data_q[37]$_DFFE_PN0P_
                15 stages, 3.025 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
        0.948 ns  clk        axis_tready -> u_streamer.out_data_q[22]$_DFFE_PN0P_
                15 stages, 2.996 ns; largest 0.354 ns at u_streamer._2424_/X (sg13g2_and3_2)
   hold func fast_1p32V_m40C
        0.069 ns  clk        u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[14].u_sram.u_macro
                4 stages, 0.216 ns; largest 0.132 ns at u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.093 ns  clk        u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.u_macro
                4 stages, 0.286 ns; largest 0.202 ns at u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.094 ns  clk        u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                4 stages, 0.282 ns; largest 0.177 ns at u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   setup shift slow_1p08V_125C
       13.363 ns  ring_clk   ring_in_frame -> u_ring.data_q[6]$_DFFE_PN0P_
                23 stages, 5.703 ns; largest 0.487 ns at u_ring._1549_/Y (sg13g2_a22oi_1)
       13.642 ns  ring_clk   ring_in_frame -> u_ring.out_data_q[3]$_DFF_PN0_
                23 stages, 5.434 ns; largest 0.592 ns at u_ring._1867_/Y (sg13g2_nand2_1)
       13.726 ns  ring_clk   ring_in_frame -> u_ring.out_data_q[4]$_DFF_PN0_
                22 stages, 5.469 ns; largest 0.723 ns at u_ring._1901_/Y (sg13g2_nand3_1)
   hold shift fast_1p32V_m40C
        0.069 ns  clk        u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[14].u_sram.u_macro
                4 stages, 0.216 ns; largest 0.132 ns at u_mbist.g_collar[14].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.093 ns  clk        u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.u_macro
                4 stages, 0.286 ns; largest 0.202 ns at u_mbist.g_collar[0].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.094 ns  clk        u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                4 stages, 0.282 ns; largest 0.177 ns at u_mbist.g_collar[6].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The worst setup path in ``func`` and ``bist`` now starts at the
``axis_tready`` input, whose 3.9 ns input budget leaves about 4.5 ns for the
streamer's ready logic into the enables of its output register: 15
stages and 3.03 ns, none over 0.354 ns, so the port budget and the depth
of that logic limit it. The recovery check of the core reset, which
limited release 1.0 at +0.583 ns, is at +2.650 ns on this layout. Which
change of the layout moved it (the new RTL or the ECO's repair at the
larger load margin) was not traced. Hold at the fast corner
is tightest from the BIST collars' registers into the macros' BIST pins,
which the macros' -55 C fast view times. In ``shift``, setup is bounded
by ``ring_in_frame`` into the ring node with 13.4 ns to spare.

Power windows
-------------

Power and IR drop over the C2 window, which ``[power]`` names, came to
123.9 mW (28.9 mW of it in the clock), with a drop of 0.505% (6.06 mV) on
VDD and 0.479% (5.75 mV) on VSS against the limit of 1.6%. The stream
window on the same layout gave 68.7 mW and 0.375% (``runs/power_windows.rst``).

Hand-off
--------

``make handoff`` then ran in the same clone. Every timing view matched the
flat block (``check-views: PASS, 9 views``, 588 to 596 arcs each within 2%
or 10 ps), the abstract passed its check, and 23 files were written with
their manifest. The manifest names the commit as ``43d7f26-dirty``,
because ``--record`` had rewritten ``runs/signoff.csv`` in the clone.

Not run or not judged
---------------------

The kit's extra DRC rules are not part of this run (a design of over
10,000 cells leaves them out). They ran in a configuration of their own
on the same layout, built in the main checkout with the same DEF checksum
(``signoff run signoff/yardarm_dsb_extra_rules.toml --only drc --out
build/signoff/drc_extra5``), and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6099 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The release bars (``--release``) were not run on this layout, and neither
was density.
