Faults for DR-14, DR-16 and DR-20
=================================

Three fixes of the design review, DR-14 (shift timing between ``clk``
and ``ring_clk``), DR-16 (the TAP command over ``trst_n``) and DR-20
(the ring node's read byte), had no sign-off fault, because no check
and no port in zero-delay simulation showed the old behaviour. Each now
has a fault that plants the old behaviour and a check or an assertion
that fails on it. The runs below used the final netlist of the release
layout and the RTL of this change.

Shift capture
-------------

The timer was first run by hand on the final netlist with the ``shift``
SDC, with and without the old ``set_case_analysis 1`` on ``scan_en``.
Both gave the same 151 ``ring_clk`` registers whose D input a ``clk``
register reaches, with the same slacks, because the setup and hold arcs
of the kit's scan flop on D carry no condition on its scan enable:

.. code-block:: text

   u_ring.counter_copy_q[122]$_DFFE_PN0P_/D slack 38.742332 start u_ring.u_core_side.counters_q[122]$_DFFE_PP_/Q
   u_ring.u_loop_sync.stage1_q$_DFF_PN0_/D slack 0.323678 start u_ring.u_core_side.ack_q$_DFFE_PN0P_/Q

What the case analysis removes is the timing of ``scan_en`` itself: with
``scan_en`` free, 257 of the 263 ``ring_clk`` registers have a path from
``scan_en`` to their scan enable, and with it held at 1 none has. The
functional SDC bounds the same D paths with its ``set_max_delay`` and has
no hold paths for them.

``make check-shift-capture`` therefore requires both: setup and hold on
every path from a ``clk`` register into the D input of a ``ring_clk``
register, and setup and hold from ``scan_en`` to the scan enable of each
of those registers that has one (150, the synchronizer stage being off
the chains). It runs in about 1.4 s on ideal clocks without parasitics,
and gives the same lines in OpenROAD. On the clean SDC it prints
``check: shift capture PASS, 151 capture paths from clk into ring_clk
timed in shift``. It was also seen to fail with ``crossings_ring.sdc``
sourced into the ``shift`` SDC (151 of 151 paths without hold) and with
the netlist missing (``cannot run``).

Bench assertions
----------------

A first version of the bundled-data rules bound checker modules from a
bench file into the RTL modules. The sign-off design check refused it
(``fail bench/inside: 5 places where the bench reaches inside the
design``), so the rules are SVA assertions at the end of the receiving
RTL module, as the other assertions of the design are, and a netlist has
none of them.

The first form of the rule, that the data is stable while the strobe or
its synchronized copy is high at two edges in a row, missed
``core_exchange_early``, in which the acknowledge falls and rises again
between two ``ring_clk`` edges. The rule now lets the data change only
once the strobe has been low for two edges of the receiving clock and the
receiver sees it low, which catches it.

For DR-20 the sign-off ``crossings`` check was tried first. The old RTL
was synthesized (13.5 s) and placed by the floorplan step, and
``crossings`` passed with 17 of 17 items in 215 s. Its table has the
crossing from ``u_tap.ring_address_q`` into ``u_ring.data_q[7:0]`` under
the ``qualified`` entry on both the old and the fixed netlist (144 rows
each), because the path through the read select stands in the fixed
netlist too. The ring node's assertion ``tap_command_settled`` covers it
instead.

Results
-------

The four-state simulator ran with seed 1, the sign-off bench in its
two-state simulator. The sign-off faults check ran all 11 faults of the
configuration and caught each, in 988 s with two cores.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Fault
     - Check
     - Clean design
     - With the fault
   * - ``shift_scan_en_held``
     - ``make check-shift-capture``
     - pass
     - ``scan_en`` timed to 0 of 150 scan enables
   * - ``tap_command_reset``
     - ``tap_command_held``
     - pass
     - fails in 8 of 12 ``trst_n`` cases and 12 of 16 cases of all
       three resets in ``reset_sweep``; the sign-off bench also fails
       ``resets``
   * - ``ring_read_unqualified``
     - ``tap_command_settled``
     - pass
     - fails in each of the 8 read frames for other nodes in ``ring``

The older reset faults now trip the new assertions too, and the sign-off
bench stops on an assertion before any of its port checks fails:
``core_copy_reset`` and
``core_exchange_early`` trip ``counter_copy_held``, ``snapshot_reset``
trips ``snapshot_held`` and ``tap_result_reset`` trips
``ring_result_held``. In the four-state simulator, with its random start,
``tap_command_reset`` also trips ``tap_command_held`` at 63.1 ns, where
the reset at time 0 has cleared the random command. That one is not
counted above.

On the clean RTL all 11 runs passed in the four-state simulator
(3 min 34 s), and ``resets``, ``reset_sweep``, ``scan``, ``tap`` and
``ring`` passed with seeds 2 and 3 too. The sign-off design and bench
checks passed (14 of 14 and 16 of 16 items, 178 s).

On this RTL the sign-off coverage and mutants checks gave the release's
figures: 98.6% of lines and 98.0% of branches (378 s), and 27 of 30 and
19 of 20 mutants caught, with survivors 3, 24, 28 and 111 as before
(1033 s, four cores).

Synthesis
---------

The assertions change no logic. Synthesis of the RTL with the BIST result
fix, with and without them, gave the same netlist file (68,261 cells, the
same checksum). The whole sign-off run ``record2`` (``runs/record2.rst``)
rebuilt the layout from this RTL, and ran gate-level simulation and the
equivalence checks on it.
