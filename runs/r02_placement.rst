Placement on the designed floorplan
===================================

The flow ran from the netlist of the first synthesis at one accumulation row
through floorplan, scan swap, global placement, chain stitching and detailed
placement, at the slow corner with 5% OCV and the setup uncertainties, with
ideal clocks.

.. image:: place.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 129.492 x 258.984 um
   * - Core
     - 127.332 x 256.770 um
   * - Utilisation (cells with scan flops and macros over the core)
     - 53.02%
   * - Placed cells besides taps
     - 61,591
   * - Taps
     - 5,990
   * - Scan chains
     - 16 (0 to 3 on the lane clocks, 4 to 15 on ``cclk``)

.. list-table:: Worst slack at detailed placement
   :header-rows: 1

   * - Clock
     - Setup at SS (ps)
     - Hold at FF before repair (ps)
   * - ``cclk``
     - +43.1
     - -8.1
   * - ``lclk0``
     - +171.9
     - +4.7
   * - ``lclk1``
     - +124.8
     - +4.7
   * - ``lclk2``
     - +158.1
     - +5.5
   * - ``lclk3``
     - +135.9
     - +4.8

The worst ``cclk`` path runs from the last stage of a write-pointer
synchroniser through the Gray decode and the fill subtraction of
``u_buffer1`` (23 cells, 772 ps), so logic depth limits the core clock, not
wire. The crossbar has 217 ps of slack and the feedthrough 569 ps, so the
one-cycle crossbar across the height and the feedthrough wires cost nothing at
this stage. The hold misses are at the macro data inputs and are left to the
repair after the clock tree.

The outline came out 5% wider than the plan's 123 x 247 um, because the cells
took 9,239 um2 with scan flops against the plan's 8,000. The picture shows the
four bands of the lane strip with the register files mirrored to face east,
the bank column with a gap at mid-height, and a sparse strip between the lane
side and the line side.

Not checked at this stage: clock trees, routing, parasitics, IR drop. The
equivalence check of the placed netlist against the RTL passed (exit 0).
