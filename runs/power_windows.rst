Power windows
=============

The specification's IR-drop limit is 2% static drop per rail at 1.25
times peak functional power, which is 1.6% at peak. Peak is full-rate
ingest while the C2 decoder corrects the other half and the streamer
sends it out. C2 and the stream never work on a half at the same time
(design review DR-2), so the workload run marks two windows with FIGURE
lines, and sign-off takes power and drop over each one in its own run
(``signoff run ... --only power,ir``, each with its own ``--out``).

Both windows hold full-rate ingest. The workload fails if any lane goes
more than 8 cycles without a byte inside either window, and it prints the
fewest bytes a lane carried and the slowest lane's cycles per byte.

.. list-table::
   :header-rows: 1

   * - Window
     - FIGURE names
     - Span (ns)
     - Fewest bytes a lane
     - Cycles per byte
   * - C2 sweep of one half
     - ``c2_window_start_ns``, ``c2_window_end_ns``
     - 416,223 to 484,867
     - 986
     - 8.007
   * - Stream of that half
     - ``stream_window_start_ns``, ``stream_window_end_ns``
     - 484,867 to 518,251
     - 480
     - 8.000

The figures below come from the routed layout of the fixed RTL before the
routed ECO sized up 13 weak drivers (sign-off run ``main1`` for the C2
window, a run with only the stream window named for the other). The
release run repeats the C2 window on the final layout, and its figures
are in the README and ``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - Clock (mW)
     - VDD drop
     - VSS drop
   * - C2 sweep
     - 123.0
     - 27.8
     - 0.517% (6.20 mV)
     - 0.491% (5.89 mV)
   * - Stream
     - 68.0
     - 17.5
     - 0.378% (4.54 mV)
     - 0.355% (4.25 mV)

On the frozen layout the same two windows gave 121.8 mW and 67.4 mW, and
the whole workload 86.0 mW. The C2 window is the higher, so
``signoff/yardarm_dsb.toml`` names it in ``[power] from_ns`` and
``to_ns`` by its FIGURE lines, which move with the design. Its drop of
0.52% is a third of the 1.6% limit, so the C2 window stays the binding
one even with the other window's share of margin.

Activity comes from the simulation without cell delays, so glitch power
is left out. The drop is static, with ideal supplies at the five
TopMetal2 taps of each rail.

Final layout
------------

After the BIST result fix both windows were measured again on the layout
of the whole sign-off run ``record2`` (``runs/record2.rst``). The C2
window is that run's own ``power`` and ``ir`` checks. The stream window
ran on the same layout (the same DEF checksum, built in the main
checkout) with ``signoff run signoff/yardarm_dsb_stream_window.toml
--only power,ir --out build/signoff/stream_window``, a configuration that
names the stream window's FIGURE lines and is otherwise the main one.

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - Clock (mW)
     - VDD drop
     - VSS drop
   * - C2 sweep (run ``record2``)
     - 123.9
     - 28.9
     - 0.505% (6.06 mV)
     - 0.479% (5.75 mV)
   * - Stream (run ``stream_window``)
     - 68.7
     - 18.2
     - 0.375% (4.50 mV)
     - 0.345% (4.14 mV)

The C2 window stays the higher of the two, as ``[power]`` assumes.

Release 1.1
-----------

Both windows were measured again on the layout of release 1.1, whose pins
stand where release 1.0 had them. The C2 window is the ``power`` and
``ir`` checks of the release run ``release1.1``. The stream window ran on
the same layout (the same DEF checksum, in the clone of ``record3``) with
``signoff run signoff/yardarm_dsb_stream_window.toml --only power,ir -j 2
--out build/signoff/stream3`` (1,011 s).

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - Clock (mW)
     - VDD drop
     - VSS drop
   * - C2 sweep (run ``release1.1``)
     - 120.9
     - 26.0
     - 0.515% (6.18 mV)
     - 0.493% (5.92 mV)
   * - Stream (run ``stream3``)
     - 67.5
     - 17.1
     - 0.375% (4.50 mV)
     - 0.347% (4.16 mV)

The C2 window is still the higher of the two.

Release 2.0 at 140 MHz
----------------------

Release 2.0 runs the workload at 7.142 ns, so both windows hold 140 MHz
activity. The C2 window is the ``power`` and ``ir`` checks of the record
run of ``signoff/yardarm_dsb_140.toml`` (run ``record140``). The stream
window ran on the same layout with ``signoff run
signoff/yardarm_dsb_140_stream_window.toml --only power,ir -j 2 --out
build/signoff/stream140`` (1,103 s).

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - Clock (mW)
     - VDD drop
     - VSS drop
   * - C2 sweep (run ``record140``)
     - 152.2
     - 36.3
     - 0.64% (7.74 mV)
     - 0.62% (7.38 mV)
   * - Stream (run ``stream140``)
     - 84.5
     - 22.9
     - 0.45% (5.41 mV)
     - 0.43% (5.22 mV)

The C2 window stays the higher of the two. Its drop is 40% of the 1.6%
limit at peak power. The plan's estimate from release 1.2 was 147 mW and
0.63%.
