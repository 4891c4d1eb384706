First layout of the TAP ECO
===========================

This run took release 1.1's routed database through the layout steps of
the TAP ECO for the first time, with ``make eco-tap eco-timing`` and then
``make eco-equivalence``. Each stage read the database of the one before
and saved its own in ``build/eco/flow``. Sign-off then timed the final
layout with ``--only slack,electrical`` under the ECO's configuration. The
RTL patch changed twice during the run, and each change went through the
whole sequence again from the synthesis of the copy.

Patch
-----

The comparison of the two synthesized netlists by register name found 81
changed registers, 18 removed and 4 added, all in ``u_tap``, and one
changed output (``tdo``). Nothing else changed. The patch copied 159 cone
cells from the new netlist and found 149 leaves of their cones in the
routed netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Cells removed
     - Pins or nets
     - Wall time
   * - Synthesis of the copy
     -
     -
     - 68,448 cells
     - 15 s
   * - Patch
     - 163
     - 237 (18 registers)
     - 145 pins rewired, 391 nets touched
     - 12 s
   * - Placement
     -
     - 173 fill
     - largest move 27 um from the seed
     - 2 s
   * - Clock tree
     - 13
     -
     - 55 falling-edge sinks
     - 85 s
   * - Route
     -
     -
     - 404 open nets routed
     - 88 s
   * - Repair
     - 15
     -
     - 23 nets changed
     - 94 s
   * - Finish, GDS, nine views, abstract
     - fill
     -
     -
     - 4 min

Against release 1.1 the final layout has 191 new cells and 237 fewer, fill
aside, and no cell of the release moved or changed size. 422 nets are new
or have other wires or pins. The ``clk`` and ``ring_clk`` trees are as
release 1.1 has them.

Results
-------

The route, the repair and the finish left no router violations, no wiring
faults and no antenna violations. The tree of the falling-edge registers
has 55 sinks under 7 leaves, and ``tck``'s skew without derates is 0.192 ns
at the slow corner (0.014 ns in release 1.1), against 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ns)
     - Hold (ns)
   * - func_slow
     - 1.206
     - 0.229
   * - func_fast
     - 3.389
     - 0.077
   * - shift_slow
     - 11.708
     - 0.229
   * - shift_fast
     - 16.447
     - 0.077
   * - bist_slow
     - 1.206
     - 0.229
   * - bist_fast
     - 3.389
     - 0.077

Sign-off with ``--only slack,electrical`` on the final layout:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 398 s
   PASS  slack        63 of 63 items passed, 401 s
   figures: period_ns=8.695 setup_slack_ns=1.2184 hold_slack_ns=0.044141

The worst half-cycle paths in func_slow are 23.467 ns of setup slack from
``u_tap.update_rst_n_q`` to the clear of ``u_tap.test_mode_q`` (rising to
falling edge) and 21.463 ns from ``u_tap.ir_q[2]`` to ``u_tap.dr_shift_q[6]``
(falling to rising edge). ``tdo`` has 21.453 ns. The ECO's final netlist was
proved equal to the patched RTL (5,291 compare points, 0 differences).

Cause and fix
-------------

With the first RTL patch, sign-off failed slack in every mode and corner
on two kinds of path that start half a period late: ``tdo`` from
``u_tap.ir_q[2]`` (-3.617 ns at the slow corner) and the recovery of
``trst_n`` at the 32 falling-edge registers with a clear (-4.842 ns). No
cell change could meet either, so the repair left setup alone. The RTL
patch now selects ``tdo`` from a rising-edge register and clears the
update stages from a register of ``trst_n``, and both kinds met with over
19 ns.

The first sign-off run also failed capacitance on four pins, such as
``u_buffer.g_channel[2].u_merge.merge_q[62]`` at 384.8 fF against 300. Hold
repair had padded release 1.1's ends that meet hold narrowly, and the one
free site for the buffer on that net lay 2.4 mm away in the TAP's region.
The repair now works on failing hold ends only, and a new cell outside
the TAP's region stops the step. Electrical then passed 28 of 28 items.

The first equivalence check of the final netlist found a difference at
``tdo``: the patch did not yet copy the cones of changed outputs. It now
drives each changed output of the TAP from its new cone at the input of
the port's buffer.

Not run
-------

The other sign-off groups, the frozen comparison among them, the
testbench and the netlist simulations were not run on this layout.
