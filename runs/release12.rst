Release 1.2
===========

Release 1.2 is commit ``9ec1c10``, the TAP ECO of ``doc/eco_tap.rst`` on
release 1.1's routed database. It was built in a clean clone of the repository whose build
folder started empty, and signed off in two parts, as ``make signoff``
runs them: release 1.1's layout first and the ECO after it.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Commit
     - Command
     - Time
     - Result
   * - ``8ad1af8``
     - ``make signoff-base SIGNOFF_RUN=release SIGNOFF_FLAGS="--release
       -j 4" THREADS=4``
     - 7,869 s
     - the flow from synthesis gave release 1.1's DEF (MD5
       ``fd244be5df4fb553``); SIGNOFF PASS, 31 checks passed (frozen,
       rebuilt and levels not applicable, record 25 of 25); every own
       check passed
   * - ``4b731ab``
     - ``make eco-tap``, ``make eco-final-checks``
     - 1,811 s
     - the ECO's layout (DEF MD5 ``028753404754e583``, the same as in the
       working build) and every own check on its netlist passed
   * - ``4b731ab``
     - ``make eco-handoff``
     - 237 s
     - 23 files; against release 1.1's hand-off the LEF, chains and STIL
       files are identical (``runs/release12_compare.txt``)
   * - ``87fd0d8``
     - ``make eco-signoff-run ECO_SIGNOFF_RUN=release-eco
       ECO_SIGNOFF_FLAGS="--release -j 4"`` and ``make eco-final-checks``
       side by side
     - 4,862 s and 1,107 s
     - SIGNOFF PASS with the release bars, 32 checks passed (rebuilt and
       levels not applicable, frozen 10 of 10, record 25 of 25, faults 2
       of 2); every own check on the ECO's netlist passed

At ``9ec1c10``, which adds only this record and the run table's rows,
``make eco-handoff`` wrote the hand-off in 122 s: 23 files, whose
manifest names the clean commit.

.. code-block:: text

   manifest: 22 files at 9ec1c10
   yardarm_dsb.def  138628178  dbb26bfd...  9ec1c10  finish
   yardarm_dsb.gds  133082768  cc0859dd...  9ec1c10  gds
   yardarm_dsb.lef     198090  0c70c86c...  9ec1c10  views
   yardarm_dsb.v     17004514  316fb8b9...  9ec1c10  finish

The clone moved from ``8ad1af8`` to ``4b731ab``, ``87fd0d8`` and ``9ec1c10``
between the steps. Those commits added the ECO's files, its sign-off
configuration and the ECO configuration's figures in
``runs/signoff.csv`` (run ``eco-record1``), and changed no input of release
1.1's layout. The ECO's layout was built once, at ``4b731ab``, and the
stages' content stamps left it as it was at ``87fd0d8``.

The ECO's sign-off, run ``release-eco``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 294 s
   PASS  frozen       10 of 10 items passed, 384 s
   PASS  crossings    19 of 19 items passed, 527 s
   PASS  placement    3 of 3 items passed, 626 s
   PASS  grid         7 of 7 items passed, 646 s
   PASS  macros       7 of 7 items passed, 1059 s
   PASS  lvs          10 of 10 items passed, 2025 s
   PASS  drc          3 of 3 items passed, 2145 s
   PASS  equiv        6 of 6 items passed, 2156 s
   PASS  coverage     3 of 3 items passed, 2502 s
   PASS  routing      6 of 6 items passed, 2600 s
   PASS  bench        17 of 17 items passed, 2603 s
   PASS  parasitics   3 of 3 items passed, 2896 s
   PASS  electrical   28 of 28 items passed, 2897 s
   PASS  corners      15 of 15 items passed, 2903 s
   PASS  slack        63 of 63 items passed, 2904 s
   PASS  power        5 of 5 items passed, 3158 s
   PASS  exceptions   3 of 3 items passed, 3640 s
   PASS  clocks       33 of 33 items passed, 3641 s
   PASS  constrained  26 of 26 items passed, 3641 s
   PASS  sdc          31 of 31 items passed, 3641 s
   PASS  ir           2 of 2 items passed, 3685 s
   PASS  rtl          7 of 7 items passed, 3993 s
   PASS  gatesim      24 of 24 items passed, 4184 s
   PASS  mutants      2 of 2 items passed, 4646 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 110 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS yardarm_dsb_eco: 32 passed; not applicable: rebuilt, levels

Before the release run, ``eco-record1`` signed off the same ECO layout in
the working build with ``--record``. It passed every check but
``crossings``: in shift mode the node's result reaches the TAP's
Capture-DR with its qualifier held, since the TAP takes no acknowledge in
test mode. The ECO's crossing list now gives that path in shift mode as
undefined, as the interface states, and ``eco-crossings1`` passed.

Patch
-----

The resynthesized copy differs from release 1.1's netlist in 81 changed,
18 removed and 4 added registers, all in the TAP, and in the cone of
``tdo``. The patch copied 159 cone cells, rewired 145 register pins and
touched 391 nets. The falling-edge ``tck`` tree added 13 cells behind one
inverter and repair 15 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells (placed, fill aside)
     - 89,896
     - 89,850
   * - Cell area
     - 1,874,714 um2
     - 1,873,805 um2
   * - Setup slack, slow corner
     - +1.218 ns
     - +1.218 ns
   * - Hold slack, fast corner
     - +0.044 ns
     - +0.044 ns
   * - ``tck`` skew (slow corner)
     - 0.014 ns
     - 0.213 ns
   * - Power over the C2 window
     - 120.9 mW
     - 120.9 mW
   * - Static IR drop on VDD
     - 0.515%
     - 0.515%
   * - Cells added, removed, moved, resized
     -
     - 191, 237, 0, 0
   * - Nets rerouted
     -
     - 663

The 663 rerouted nets are the TAP's, the ``tck`` nets whose sinks moved
and the neighbours that the router moved. The removed cells are the TAP's
old cones, their repair buffers, four gates of ``tdo``'s cone and four
``tck`` leaf buffers, and are listed under the frozen placement's
exceptions. No other cell moved or changed size.

Worst paths
-----------

Each clock domain's worst setup path in every mode is release 1.1's, since
the ECO touched only the TAP. The ``tck`` paths of the ECO (``make
eco-timing``, slow corner, func):

.. code-block:: text

   tck: rising to falling   func_slow max 23.467  u_tap.update_rst_n_q -> u_tap.test_mode_q/RESET_B
   tck: falling to rising   func_slow max 21.463  u_tap.ir_q[2] -> u_tap.dr_shift_q[6]/D
   tck: rising to rising    func_slow max 46.303  u_tap.state_q[1] -> u_tap.dr_shift_q[22]/D
   tck: falling to falling  func_slow max 46.016  u_tap.ir_q[2] -> u_tap.ring_wdata_q[0]/D
   tck: recovery of trst_n  func_slow max 19.624  trst_n -> u_tap.mbist_pass_q[4]/RESET_B
   tck: rising to rising    func_fast min  0.077  u_tap.u_ring_sync.stage2_q -> u_tap.ring_ack_seen_q/D

The first two are the new half-period paths. The shift and bist modes give
the same figures. With the first RTL patch, ``trst_n`` reached the
falling-edge registers' resets directly and ``tdo`` selected its register
from the falling-edge instruction, which missed by 4.84 ns and 3.62 ns
(run ``eco-layout1``), because each had only the half period that its
25 ns port budget leaves. Releasing those registers at a rising edge and
selecting ``tdo`` from a rising-edge copy made both paths whole-period
paths, with no timing exception (``runs/eco_layout1.rst``).

Own checks on the ECO's netlist
-------------------------------

.. code-block:: text

   check: skew PASS, worst 0.408 ns against 0.6 ns
   check: hold buffers of 7_final: 4669 cells, 35854 um2 of 1873805 um2 cell area, 1.91% against 10.0%
   scan shift: PASS (16 chains, 18919 flops, 4 lockup latches)
   FIGURE bist_cycles 5175
   scan-slow: PASS, 42423 strobes, 0 misses, 342979 timing checks, 0 violations (none)
   sram-fast: PASS, 30905 strobes, 0 misses, 342979 timing checks, 0 violations (none)
   equivalence: 5291 compare points of 5291 compared, 0 differences
   equivalence-final-fault: PASS, the check failed as expected

CI
--

``.ci/run`` on a clean clone of ``4b731ab`` with an empty HOME passed in
1,636 s, against about 1,100 s for release 1.1. It ran at a lower priority
beside the ECO's record run and the release clone's checks, and it now
builds and runs the ECO's patched testbench (197 s of its bench check) and
the SRAM model lockstep. Nothing was moved from CI to ``make signoff``.

Not run
-------

The kit's extra DRC rules were not run on the ECO's layout. The ECO's
checks in ``tests/eco`` ran with one seed each.
