First checked hand-off
======================

This run built the hand-off views from an existing routed layout and
checked them for the first time with ``make check-views`` and
``make check-abstract``. The layout stages were not rerun. The layout's
synthesis stamp names a ``rtl/dsb_c2_decoder.sv`` that differs from the
committed one, and synthesis of the committed RTL gives another netlist
(68,323 cells and 19,057 registers, against 68,051 and 19,121 in the
layout). To keep the layout, make was given ``-o`` on the synthesized
netlist, so this hand-off does not belong to the commit that its
manifest names. The final layout must be rebuilt from the committed RTL
before release.

Abstract
--------

The first abstract check failed on the LEF that the views step wrote
with ``write_abstract_lef -bloat_occupied_layers``. That option obstructs
every layer that holds a shape over the whole block, TopMetal1 and
TopMetal2 included, so every tap point of the chip's grid lay under an
obstruction.

.. code-block:: text

   check-abstract: TopMetal1 obstruction (0.0, 0.0, 5685.12, 1421.28) covers the VDD tap at (568.51, 716.14)
   check-abstract: TopMetal2 obstruction (0.0, 0.0, 5685.12, 1421.28) covers the VDD tap at (568.51, 716.14)
   ...
   check-abstract: FAIL, 20 faults in build/flow/views/yardarm_dsb.lef

The abstract is now written in a step of its own (``flow/abstract.tcl``).
It drops the obstructions on TopMetal1 and TopMetal2 and gives the
TopMetal1 straps to the VDD and VSS pins as shapes, so the chip still
sees every piece of metal on those layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Obstructed layers
     - Metal1 to TopMetal2
     - Metal1 to Metal5
   * - Supply pin shapes
     - TopMetal2 rails (11 VDD, 12 VSS)
     - the same, and TopMetal1 straps (94 VDD, 95 VSS)
   * - Taps under an obstruction
     - 10 of 10
     - 0
   * - ``check-abstract``
     - FAIL, 20 faults
     - PASS

Timing models
-------------

The views were already written one corner a session, from the mode's
SDC with ``set_driving_cell`` left out. A model written with the drivers
kept was identical to the one without, so the layout tool's model writer
does not count them. The step still leaves them out for OpenROAD, whose
writer does.

The first comparison put the models' clock-to-output delays 5% under the
flat block and their setup and hold arcs level with it. The model's delay
arcs carry no derate while its check arcs hold the block's own, so the
wrapper now reads the same derates as the chip will. A wrapper with ideal
clocks also took the clock tree latency (2.6 to 2.9 ns on ``clk`` at the
slow corner) off every arc, so it propagates its clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Arcs compared
     - Largest difference, slow / typ / fast
   * - func
     - 592
     - 5.5 / 2.7 / 1.4 ps
   * - shift
     - 596
     - 5.5 / 2.7 / 1.4 ps
   * - bist
     - 592
     - 5.5 / 2.7 / 1.4 ps

Every largest difference is at a ``scan_out`` clock-to-output delay. The
faults target found a model with 3% longer tables (589 of 596 arcs out),
the shift model (4 arcs without a partner) and the fast model (592 arcs
out) against the functional flat block at the slow corner. The abstract
faults target found all seven of its faults.

GDS
---

The layout's GDS was older than its final DEF, so ``make gds`` merged it
again. The new GDS holds the sixteen SRAM instances with the kit's layout
of the macro.

Not checked
-----------

The layout stages, sign-off and the final netlist checks were not rerun
on this layout. Arcs between a port and a register of another clock
domain were not compared. The models rest on the nominal SPEF, which was
not compared with sign-off's corner extractions.
