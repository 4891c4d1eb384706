Netlist checks on the placed netlist
====================================

These checks ran on the netlist and chain definition written by
``make place`` (``build/flow/4_3_place.v`` and
``build/flow/scan/yardarm_dsb.chains``). That netlist has 15,564 scan flops
in 16 chains, 973 flops long for chains 0 to 11 and 972 for chains 12 to
15. It also has three lockup latches, in chains 13, 14 and 15. The
simulator ran in four states with the kit's cell models and with timing
off, on 4 threads. You run all of the checks with ``make netlist-checks``.
You can point them at another netlist, such as the routed one, with
``NETLIST=FILE`` and ``SCAN_CHAINS=FILE``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
     - Result
     - Wall time
   * - ``netlist-scan``
     - In test mode every ``scan_out[n]`` returns the bits on ``scan_in[n]``
       exactly the chain's length later. After 40 and 500 shifts, and at 16
       points once the chains are full, every flop and lockup latch that
       has been loaded holds the bit that its place in the chain definition
       gives.
     - PASS, 3,220 output and 257,716 element comparisons
     - 4 s
   * - ``reset-x-rtl``, ``reset-x-netlist``
     - From an unknown state the three resets are held for their minimum
       lengths (4 ``clk``, 4 ``ring_clk`` and 2 ``tck`` cycles) with the
       clocks running. After that ``axis_tvalid``, ``ring_out_frame`` and
       ``tdo_en`` are never unknown, a CONTROL read on the ring returns
       known data, and the instruction register captures 0b0101.
     - PASS on both
     - 1 s each
   * - ``netlist-mbist``
     - The TAP selects MBIST and sets the request, then polls until done.
     - PASS, pass bits 0xFFFF, ``FIGURE bist_cycles 5175``
     - 1 s
   * - ``netlist-mbist-fault``
     - Bit 37 of macro 5's read data is held at 0, and only that macro's
       pass bit is expected to clear.
     - PASS, pass bits 0xFFDF
     - 1 s

The control outputs are the qualifiers ``axis_tvalid``, ``ring_out_frame``
and ``tdo_en``. The stream payload (``axis_tdata``, ``axis_tlast``,
``axis_tuser``, ``axis_tid``), ``ring_out_data`` and ``tdo`` are data, so
the reset check requires them to be known only while their qualifier is
high. ``scan_out`` carries data only in shift. On this netlist every data
output was also known after reset.

The BIST figure counts ``clk`` cycles from the Update-DR edge that sets the
request to the Capture-DR edge of the first poll that sees done. One poll
takes 23 ``tck`` cycles (about 132 ``clk`` cycles), so the run ended
between 5,043 and 5,175 cycles after the request. The limit is 8,000.

Seen to fail
------------

Every check was run once on a bad input and failed with a nonzero exit.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - Chain definition with elements 100 and 101 of chain 3 swapped
     - FAIL, 26 misses, for example ``chain 3: flop
       u_c2.g_lane[5].u_lane.auxiliary_q[69]$_DFF_PN0_ holds 0 after 500
       shifts, expected 1 for stage 99``
   * - Chain definition that gives chain 7 a length of 974
     - FAIL, ``chain 7: length 974 given, 973 flops listed`` and
       ``scan_out[7] is 0 before shift 974, expected 1 from shift 0``
   * - ``RESET_X_ARGS=+rst_cycles=0`` (``rst_n`` never asserted)
     - FAIL on the RTL and the netlist, ``axis_tvalid is x after reset``
   * - ``RESET_X_ARGS=+ring_rst_cycles=0``
     - FAIL on the RTL and the netlist, ``ring_out_data is 0X in a frame``
   * - ``RESET_X_ARGS=+trst_cycles=0``
     - FAIL on the netlist, ``axis_tvalid is x after reset``. The RTL
       passes (see below).
   * - ``MBIST_ARGS=+stuck_macro=5``
     - FAIL, ``pass bits 0xffdf, expected 0xffff`` and ``macro 5 failed``

What these checks do not show
-----------------------------

A reset pulse that is too short cannot be found this way. Every register
has an asynchronous reset, so a pulse of one cycle of each clock passed on
the RTL and on the netlist just as the minimum lengths did.

Without ``trst_n`` the RTL passes and the netlist does not. In RTL
simulation the default branch of the TAP's state decode takes an unknown
state to Test-Logic-Reset. The gates keep the state and ``test_mode``
unknown, and ``test_mode`` then makes the outputs of the reset
multiplexers unknown. The netlist result is the one to
trust, and the specification requires ``trst_n`` or five ``tck`` edges
with ``tms`` high in any case.

The scan check covers shift only. Capture cycles and test patterns are not
simulated. The macros are the kit's behavioral model, and no timing is
simulated. The routed netlist with its clock trees has not been run yet.
As a trial, the clock of three flops of chain 2 was passed through four
buffers in a copy of the netlist, and the scan check still passed, so the
simulator did not lose bits behind the extra buffers.

Equivalence of the final netlist
================================

The final netlist (``build/flow/7_final.v``) has the clock trees, the
repair behind them, the routed ECO's buffers and resized cells and the
antenna diodes that the placed netlist lacks. Sign-off's ``rtl`` check of
the ``record2`` layout compared it with the RTL and proved 61,808 of its
61,814 compare points. The other six rest on 20,000 random cycles, as its
report says:

.. code-block:: text

   not a full proof: 6 of 61814 compare points rest on 20000 random cycles (u_c1.u_roots.g_entry[0].value_q[10], u_c1.u_roots.g_entry[0].value_q[11], u_c1.u_roots.g_entry[0].value_q[18] and 3 more)

Its list of points names bits 10, 11 and 18 of
``u_c1.u_roots.g_entry[0].value_q`` and ``u_c1.u_roots.g_entry[1].value_q``,
the two entries of the C1 root store, each behind its own clock gate.

``make equivalence-final`` proves the final netlist equal to the RTL with
the equivalence checker, by the same recipe as ``make equivalence`` on the
placed netlist. ``scan_en`` is held at 0, ``scan_out`` is taken off the
reference and off a copy of the netlist, the three resets are held for
two cycles of every clock, and registers are free, so that the claim is
about the outputs and the macro pins in every cycle after reset. Values
that the RTL leaves open may take any value in the netlist, as in
sign-off's own comparison. The target is one of the own final-netlist
checks of ``make signoff``, and only exit 0 passes. It needs the
synthesis stages in ``build/flow/synth/stages`` as hints.

Run ``equiv1``
--------------

The run ``equiv1`` took a copy of the build of ``record2`` (the signed-off
layout, synthesized from commit ``43d7f26``) and ran the targets below on
4 threads, one at a time, for example with ``make -o
build/flow/7_final.v equivalence-final THREADS=4``. Make was given ``-o``
with the netlist, so that it used the copy as it was and rebuilt nothing. Times
and memory are those that the checker reports. Its own lines are kept in
the tools folder's log excerpts (Equivalence runs, section Final netlist).

.. list-table::
   :header-rows: 1

   * - Target and netlist
     - Result
     - Compare points
     - Wall time
     - Peak memory
   * - ``equivalence``, ``4_3_place.v``
     - proved equal (exit 0)
     - 5,291 of 5,291, 0 open
     - 21 s
     - 1,821 MB
   * - ``equivalence-final``, ``7_final.v``
     - proved equal (exit 0)
     - 5,291 of 5,291, 0 open
     - 298 s
     - 1,812 MB
   * - ``equivalence-final-fault``, ``7_final.v`` with one NAND made a NOR
       (the first form of the fault)
     - not equal (exit 1), so the target passes
     - 5,291 of 5,291, 1 difference
     - 103 s
     - 1,815 MB

The figures are from the last run of each target at the committed
recipe. An earlier run of the same jobs took 16 s, 275 s and 83 s.

.. code-block:: text

   equivalence-final: final netlist against the RTL
   equivalence: exit 0 after 298 s
   equivalence: 5291 compare points of 5291 compared, 0 differences, 1812 MB peak
   equivalence-final: PASS

The 5,291 compare points are the 93 outputs, 654 register inputs of the
reference and the 4,544 pins of the sixteen macros. The nine cells of the
netlist that only load a net, and so are left out, are the antenna
diodes. The budget of 1,200 s is four times the run's time on 4 threads,
and the job needs under 2 GB. ``make signoff`` runs it with
``THREADS=8``, which was not timed.

Whether the root store's bits are proved
----------------------------------------

The proof covers ``u_c1.u_roots.g_entry[0].value_q`` and
``g_entry[1].value_q`` as far as any output or macro pin can see them,
from reset on, which is the claim that the random cycles stood in for. It
does not compare those bits one by one. With free registers the checker
pairs no register of the netlist with one of the RTL, and its report has
no compare point for each bit, so it cannot be read from the report that
the six bits were proved equal as registers.

A register-by-register comparison was tried by hand on the same inputs.
The checker refuses it while values that the RTL leaves open may take any
value. Without that allowance it found registers of the final netlist
with no partner (copies or cloned clock gates) and gave no answer (exit
2) after 495 s.

Before the search that found the proof, the checker's first pass on the
synthesis stages left 17 internal points of the stages undecided. The
stages only guide the search and are not part of the result.

Seen to fail
------------

``make equivalence-final-fault`` first made a copy of the final netlist
in which the first ``sg13g2_nand2_1`` (instance ``_3688_`` in this layout)
was a ``sg13g2_nor2_1``, and passed only when the same recipe ended with
exit 1 and listed a difference. On ``equiv1`` the checker found one, at a
macro pin:

.. code-block:: text

   equivalence-final-fault: _3688_ is a NOR
   equivalence: exit 1 after 104 s
   equivalence: 5291 compare points of 5291 compared, 1 differences, 1815 MB peak
   equivalence-final-fault: 1 differences, first at u_buffer.g_macro[0].u_sram.u_macro.A_WEN in frame 40
   equivalence-final-fault: PASS, the check failed as expected

The report marked the trace of the difference incomplete, and the cell it
suspected was not the changed one.

On the layout of ``record3`` (pins of release 1.0), the first such NAND
is ``_3581_``, and the checker gave no answer: it found no relation
between the registers within its budget (exit 2 after 907 s). The final
netlist itself was proved equal in 10 s in the same run. The target
failed, so the fault moved to a place where any change shows at a compare
point: the output buffer of ``axis_tvalid`` becomes an inverter. On the
same netlist:

.. code-block:: text

   equivalence-final-fault: the output buffer of axis_tvalid is an inverter
   equivalence: exit 1 after 107 s
   equivalence: 5291 compare points of 5291 compared, 1 differences, 2245 MB peak
   equivalence-final-fault: 1 differences, first at axis_tvalid in frame 5
   equivalence-final-fault: PASS, the check failed as expected

The target is part of ``make signoff``.

What was not run
----------------

The targets ran on a copy of the signed-off build, not inside a whole
``make signoff``, and not on a layout rebuilt from this commit. The
check holds ``scan_en`` at 0, so shift and capture are not compared.
Glitches on clocks and resets and the clock crossings are not checked,
and the macros are compared at their pins only.
