First routed layout
===================

This run took the placed design of 76,057 synthesized cells (``C2_LANES=8``)
through the clock trees, repair, global and detailed routing, the routed
ECO, fill and the GDS merge for the first time. Every stage ran from the
database of the one before. Sign-off then timed the layout with
``--only slack,electrical``.

Results
-------

The router closed with no violations after a few iterations, and the
global route left no gcell edge above its real capacity. 68 tracks on 68
edges went past the reserve that the layer adjustments keep on Metal2 to
Metal5, at the channel mouths on the inner edges of the two banks
(tightest gcell at 1713 um, 518 um).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 368 s
   FAIL  electrical   27 of 28 items passed, 367 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           scan_in[0], scan_in[13], scan_in[14], scan_in[15]

Cause and fix
-------------

The port buffers go in before the first global placement, and the scan
chains are stitched after it. A chain whose first flop was joined to its
``scan_in`` port therefore had no buffer at the port. Twelve of the sixteen
inputs had one only because hold repair had put a buffer there. The clock
tree stage now puts a ``sg13g2_buf_4`` on every input other than a clock
whose net reaches anything but a buffer or an antenna diode. That covered
the four scan inputs above and 17 other inputs (the ring inputs, ``tms``,
``tdi``, ``scan_en`` and the other scan inputs).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - After the fix (full1)
   * - Setup slack, slow corner
     - 0.784 ns
     - 0.784 ns
   * - Hold slack, fast corner
     - 0.045 ns
     - 0.062 ns
   * - Ports without a buffer
     - 4
     - 0
   * - Router violations
     - 0
     - 0

Nothing else was run on this layout.
