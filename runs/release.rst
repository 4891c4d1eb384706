Release sign-off
================

Release 1.0 is commit ``1474d6c``. The design was built in a clean clone
of the repository, first at commit ``2353aaa``, by ``make signoff``, which
ran synthesis, the layout to GDS and the views. That run stopped at the
sign-off command, which refuses ``--release`` together with ``--record``.
The clone then moved to ``1474d6c``, whose later commits change only
documents, run records and ``runs/signoff.csv``. The stamps hold the
checksums of every stage's inputs, so no stage ran again, and ``make
signoff SIGNOFF_FLAGS=--release`` ran the whole sign-off with the release
bars and then the project's own checks. It gave SIGNOFF PASS, and every
own check passed. ``make handoff`` then built the hand-off in the same
clone.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 67 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  macros       7 of 7 items passed, 380 s
   PASS  crossings    17 of 17 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  electrical   28 of 28 items passed, 469 s
   PASS  corners      15 of 15 items passed, 479 s
   PASS  slack        63 of 63 items passed, 480 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  gatesim      22 of 22 items passed, 1153 s
   PASS  power        5 of 5 items passed, 1162 s
   PASS  clocks       33 of 33 items passed, 1175 s
   PASS  exceptions   3 of 3 items passed, 1176 s
   PASS  constrained  26 of 26 items passed, 1176 s
   PASS  sdc          31 of 31 items passed, 1177 s
   PASS  rtl          7 of 7 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  lvs          10 of 10 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 269 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS yardarm_dsb: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the figures with ``runs/signoff.csv`` as
written by the whole sign-off run ``main1`` with ``--record``, on the same
RTL before the routed ECO that sizes up weak drivers (see below), and all
25 lay within 2%.

Own checks
----------

.. code-block:: text

   check: skew PASS, worst 0.363 ns against 0.6 ns
   check: hold buffers of 7_final: 6902 cells, 52639 um2 of 1914811 um2 cell area, 2.75% against 10.0%
   scan shift: PASS               16 chains of 1,182 to 1,183 flops, 2 lockup latches
   reset x: PASS                  RTL and final netlist
   mbist: PASS                    FIGURE bist_cycles 5175, pass bits 0xffff
   mbist: PASS                    macro 5 held faulty, pass bits 0xffdf
   program-replay: scan PASS, mbist PASS, ring PASS
   program-faults: chain caught (591 misses), macro caught (3), strobe caught (1)
   sram-replay: PASS              0 misses in 30,905 strobes
   sram-faults: A_DIN[37], A_BM[20], A_ADDR[6], A_MEN of macro 11 caught and named
   check-views: PASS, 9 views     590 to 596 arcs each within 2% or 10 ps
   check-abstract: PASS

Worst paths
-----------

``scripts/path_excerpts.py build/signoff/release 3`` gives the three worst
setup paths at the slow corner and hold paths at the fast corner of each
mode, with the number of stages and the largest stage of each data path.

.. code-block:: text

   setup bist slow_1p08V_125C
        0.583 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[27]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
        0.584 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[30]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
        0.584 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[28]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   hold bist fast_1p32V_m40C
        0.042 ns  clk        u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                5 stages, 0.317 ns; largest 0.185 ns at u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                11 stages, 0.513 ns; largest 0.163 ns at u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[9].u_sram.u_macro
                4 stages, 0.224 ns; largest 0.141 ns at u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   setup func slow_1p08V_125C
        0.583 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[27]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
        0.584 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[30]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
        0.584 ns  asynchronous u_core_reset.stage2_q$_DFF_PN0_ -> u_buffer.g_macro[0].u_sram.capture_q[28]$_DFF_PN0_
                51 stages, 7.681 ns; largest 0.290 ns at u_core_reset.stage2_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   hold func fast_1p32V_m40C
        0.042 ns  clk        u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                5 stages, 0.317 ns; largest 0.185 ns at u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                11 stages, 0.513 ns; largest 0.163 ns at u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[9].u_sram.u_macro
                4 stages, 0.224 ns; largest 0.141 ns at u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   setup shift slow_1p08V_125C
       12.779 ns  clk        scan_en -> u_buffer.g_macro[8].u_sram.u_macro
                31 stages, 10.192 ns; largest 0.994 ns at u_buffer._1523_/X (sg13g2_or2_2)
       12.812 ns  clk        scan_en -> u_buffer.g_macro[10].u_sram.u_macro
                31 stages, 10.228 ns; largest 0.994 ns at u_buffer._1523_/X (sg13g2_or2_2)
       12.929 ns  clk        scan_en -> u_buffer.g_macro[8].u_sram.read_q$_DFF_PN0_
                31 stages, 10.251 ns; largest 0.994 ns at u_buffer._1523_/X (sg13g2_or2_2)
   hold shift fast_1p32V_m40C
        0.042 ns  clk        u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                5 stages, 0.317 ns; largest 0.185 ns at u_mbist.g_collar[6].u_collar.ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_ -> u_buffer.g_macro[6].u_sram.u_macro
                11 stages, 0.513 ns; largest 0.163 ns at u_mbist.g_collar[6].u_collar.data_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.048 ns  clk        u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_ -> u_buffer.g_macro[9].u_sram.u_macro
                4 stages, 0.224 ns; largest 0.141 ns at u_mbist.g_collar[9].u_collar.men_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The worst setup path in func and bist is the recovery check of the core
reset: the second stage of the release synchronizer reaches the reset
pins of every register across the 5.7 mm die through 51 buffers, and no
stage takes more than 0.29 ns, so the length of the die limits it. The
worst path in the clk group, at +0.706 ns, is an SRAM read into its
capture register (macro 9), whose clock-to-output takes most of the
period. Hold at the fast
corner is tightest from the BIST collars' registers into the macros'
BIST pins, which the macros' -55 C fast view times. In shift, setup is
bounded by ``scan_en`` reaching the SRAM enables with 12.8 ns to spare.

Routed ECO
----------

The first whole sign-off of the fixed RTL (``main1``) failed
``electrical``. Five pins were over the slew limit at the slow corner in
every mode, the worst the ``SCE`` pin of the capture clock gate of macro 8
at 2.623 ns against 2.507 ns. All four gates were driven by one
``sg13g2_inv_1`` over 3,072 um of wire (0.39 pF), a net that the flow's
repairs did not time. The routed ECO step in ``flow/eco.tcl`` now sizes
up every buffer or inverter of size 1 or 2 that drives more than 1,500 um
a size. It sized up 13 cells to size 4, and ``electrical`` passed with 28
of 28 items while setup and hold moved by under 1 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Electrical
     - Setup (ns)
     - Hold (ns)
   * - ``main1``, before the ECO
     - 25 of 28, slew over at 5 pins
     - +0.584
     - +0.042
   * - release, after the ECO
     - 28 of 28
     - +0.583
     - +0.042

Hand-off
--------

``make handoff`` wrote 23 files into build/handoff with its manifest
(sizes and the start of each SHA-256 below; the manifest has the whole
checksum, the commit and the target and time that made each file).

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``program/yardarm_dsb_mbist.stil``
     - 31,986
     - ``3e3ef66295b026a5``
   * - ``program/yardarm_dsb_ring.stil``
     - 28,392
     - ``121d824fbc716793``
   * - ``program/yardarm_dsb_scan.stil``
     - 180,760
     - ``fe6291fb762472e4``
   * - ``program/yardarm_dsb_sram.stil``
     - 1,223,460
     - ``f7900673074713ec``
   * - ``yardarm_dsb.def``
     - 140,572,588
     - ``86f9e570cb032111``
   * - ``yardarm_dsb.gds``
     - 134,677,032
     - ``d940d5b4778fe0a2``
   * - ``yardarm_dsb.lef``
     - 191,595
     - ``e7c491ce832be6bf``
   * - ``yardarm_dsb.spef``
     - 145,532,513
     - ``81486924a7625ba0``
   * - ``yardarm_dsb.v``
     - 17,380,110
     - ``a1aca8c65a99a03f``
   * - ``yardarm_dsb_bist.sdc``
     - 151,810
     - ``0448254be160128b``
   * - ``yardarm_dsb_bist_fast.lib``
     - 1,012,428
     - ``deefd82f0a3e8ac4``
   * - ``yardarm_dsb_bist_slow.lib``
     - 1,004,316
     - ``57d4db26c43de161``
   * - ``yardarm_dsb_bist_typ.lib``
     - 1,006,607
     - ``5b6974d2bc35faf3``
   * - ``yardarm_dsb_chains.txt``
     - 1,113,484
     - ``7f739bb35464ff5b``
   * - ``yardarm_dsb_func.sdc``
     - 154,570
     - ``9d677c5e0336ac63``
   * - ``yardarm_dsb_func_fast.lib``
     - 1,012,428
     - ``b26adfa7c7ebd302``
   * - ``yardarm_dsb_func_slow.lib``
     - 1,004,316
     - ``60ed1db62db745f5``
   * - ``yardarm_dsb_func_typ.lib``
     - 1,006,607
     - ``2d3166a7a3149d7e``
   * - ``yardarm_dsb_shift.sdc``
     - 151,599
     - ``feb41d15489f9a69``
   * - ``yardarm_dsb_shift_fast.lib``
     - 1,019,571
     - ``81330366474f5767``
   * - ``yardarm_dsb_shift_slow.lib``
     - 1,011,302
     - ``aec3e8b1c997d3ac``
   * - ``yardarm_dsb_shift_typ.lib``
     - 1,013,791
     - ``b18245616ea5aaaa``

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis to GDS (8 threads)
     - 11 min 33 s
   * - Nine timing views and the abstract
     - 2 min 14 s
   * - ``make signoff SIGNOFF_FLAGS=--release``: the whole sign-off and
       the own checks after it
     - 35 min 19 s
   * - ``make handoff``: view and abstract checks, test program, manifest
     - 3 min
   * - The kit's extra DRC rules on the same layout, a run of its own
     - 2 h 11 min (7,849 s)

Not run or not judged
---------------------

The kit's extra DRC rules are not part of the release run: a release of
over 10,000 cells leaves them out, and they ran in a configuration of
their own (``signoff/yardarm_dsb_extra_rules.toml``) on the GDS of the
same DEF (``--only drc --out build/signoff/drc_extra2``). It passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7849 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The stream power window was not run again on the
final layout. Density rules were not checked.
