First synthesis and the accumulation depth
==========================================

The whole design was synthesised at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints, first at ``ACCUMULATION_ROWS`` = 2 as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2 rows
     - 1 row
   * - Cells
     - 57,917
     - 55,525
   * - Registers
     - 15,221
     - 14,365
   * - Area with macros (um2)
     - 16,594
     - 16,097
   * - SLVT share of cells
     - 0.34%
     - 0.32%

Per unit, against the plan's estimates (2 rows):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - four lane front ends
     - 24,008
     - 13,600
   * - two interleavers
     - 11,095
     - 9,200
   * - two gearboxes
     - 7,564
     - 6,400
   * - crossbar
     - 4,779
     - 4,000
   * - two mappers
     - 2,823
     - 3,200
   * - four elastic buffers
     - 2,759
     - 1,400
   * - four encoders
     - 1,810
     - 1,600
   * - feedthrough
     - 1,664
     - 850
   * - four settings transfers
     - 1,166
     - none given
   * - configuration port
     - 903
     - 1,500
   * - deskew control
     - 684
     - 500

The front ends carry most of the excess. Each sub-stream compares the 48
common marker bits at all 25 bit positions (100 comparators of 48 bits a host
lane), and keeps 125 history and 124 delay flops for the slip and word delay.
Every ASAP7 flop has an inverted output, so each register bit also costs an
inverter where the value is used in true form. The feedthrough is 832 flops and
their inverters for the same reason.

The interleaver's write schedule never makes a completed row wait, so rows of
accumulation beyond one add registers and no function (about 900 cells an
interleaver). ``ACCUMULATION_ROWS`` was therefore set to 1, the end of the
range nearest the planned 50,000 placed cells. The bench passes at every depth
from 1 to 4.

The block remains above its planned size. After placement it has 61,591
placed cells besides taps (run record ``r02_placement``), 23% above the plan's
50,000, with function unchanged. Nothing was padded or cut to reach a size.
