Clock trees, routing and the power grid
=======================================

Four runs took the placed block through the clock trees, global and detailed
routing, fill and the GDS, at eight threads. Setup is at SS and hold at FF,
both with 5% OCV, from the flow's own extraction unless marked.

.. image:: route.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Static drop VDD / VSS
   * - 1
     - clock scripts, macro clock pins on the nearest leaf net
     - +72.5
     - 0
     - +6.1
     - 0
     - 0
     - 2.71% / 2.93%
   * - 2
     - one buffer for each macro clock pin
     - +53.7 (sign-off +69.7)
     - 0
     - +5.0 (sign-off +5.7)
     - 0
     - 0
     - 2.67% / 2.78%
   * - 3
     - M7 straps, M7 to M9 pitch 21.6 to 10.8 um
     - +50.8
     - 0
     - +9.1
     - 0
     - 0
     - 1.49% / 1.66%
   * - 4
     - final scripts, scan port budgets
     - +24.9
     - 0
     - +6.1
     - 0
     - 0
     - 1.51% / 1.53%

A macro clock pin loads about 25 fF, as much as a whole leaf of the tree. In
run 1 the macro pins hung on leaf nets and made those leaves late, so from
run 2 the macro pins come off the clock nets before the tree is built and each
gets its own buffer of its tree's leaf kind, fed from the nearest leaf's input.
The tree starts at the east pin with a trunk buffer at the middle column and
spine buffers north and south, as the floorplan plans it.

In runs 1 and 2 the static drop peaked at 2.9% in the bank gap and the east
channel, close to the specification's 3%. Trial grids on the same routed
design gave 2.60% with M8 and M9 alone at a 10.8 um pitch and 1.73% with M7
straps added, so M7 was the narrow part of the path from the M9 pins to the
M5 and M6 straps. Signal routing stayed clean with the extra M7 straps. These
drop figures are the flow's own at SS with default activity and the
specification's macro powers, and are estimates until sign-off's drop check
runs on the workload.

Clock insertion delay and skew in run 4, macro clock pins included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``cclk``
     - 210 to 280
     - 70
     - 119 to 164
     - 45
   * - ``lclk0`` to ``lclk3``
     - 116 to 168
     - 28 to 33
     - 66 to 93
     - 18 to 20

About 25 ps of the ``cclk`` skew at SS is the 5% OCV spread. Run 4 has 68,751
cells besides fill and taps, of which 490 are clock buffers, 491 the
``scan_en`` tree and about 10,300 repair and hold buffers. The routed
utilisation (cells, taps and macros over the core) is 57%, against the 53% at
which the floorplan sized the core from the synthesised netlist.

Sign-off's slack and electrical checks passed on run 2. A full sign-off run
on the canonical build follows in ``r04_signoff``.

The paragraph on the macro clock pins is wrong about the top of the tree. It
says that the tree starts with a trunk buffer at the middle column and spine
buffers north and south, as the floorplan plans it, but no script places these
buffers. The tree builder builds every tree from its clock pin under the 40 ps
skew bound, and ``flow/clock_finish.tcl`` only reports the first levels that
the builder made. On the database of run record ``r04_signoff`` these are one
buffer beside the east pin, one at (80.9, 138.0) um on the west side of the
bank gap and four below it at x = 75.7 to 81.4 um, two in each half. The
Accentor-ILV floorplan and clocking manual, Clocks, describes the tree as
built.
