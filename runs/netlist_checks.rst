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
