Accentor-ILV floorplan and clocking
===================================

``accentor_ilv`` is laid out flat, as one level, in an outline twice as tall as
it is wide. Data flows from west to east across the narrow width. The four host
lanes enter on the west edge, each in its own quarter-height band, and the two
line lanes leave on the east edge, line lane 0 in the south half and line lane 1
in the north half. The 416-bit receive-path feedthrough crosses in the other
direction on M6 between register stages at the two edges. Figures marked as an
estimate from the plan have not been measured yet.

Outline
-------

The floorplan script sizes the core from the synthesised netlist. The
utilisation target holds for the routed block, so the cell area is counted with
the growth that the clock trees, timing repair and hold buffers bring. The
clock and route runs measured that growth at 1.13 (run record
``r03_clock_route``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - Cell area at synthesis, scan flops included
     - 9,239 um2
     - synthesis at one accumulation row
   * - Register-file macros, 8 x 8.36 x 28 um
     - 1,872.6 um2
     - macro LEF
   * - Bank macros, 4 x 33.25 x 46.8 um
     - 6,224.4 um2
     - macro LEF
   * - Core area at 53%
     - (9,239 x 1.13 + 8,097) / 0.53 = 34,975 um2
     - floorplan script
   * - Core
     - 131.706 x 265.410 um
     - rows of the site grid inside a 1.08 um margin
   * - Die
     - 133.866 x 267.732 um, exactly 2:1
     - floorplan script
   * - Utilisation of the routed block
     - 53.1% (cells, taps and macros over the core)
     - targets report, run record ``r04_signoff``

The plan estimated 8,000 um2 of cells and an outline of 123 x 247 um. The
front ends came out larger than planned (run record ``r01_first_synthesis``),
which widened the outline by about 9%. The columns below keep the plan's
widths at the west edge and the bank column's position from the east edge.

Columns
-------

The positions below are those of the routed block (run record
``r04_signoff``). The floorplan script finds the macros by their place in the
hierarchy and sets the columns from the core's edges.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Width (um)
     - Contents
   * - Lane strip
     - 1.08 to 17.98
     - 16.9
     - four bands, one front end each with lane 0 at the south, and feedthrough
       stage 2 along the edge
   * - Buffer macros
     - 17.98 to 26.34
     - 8.36
     - in each band, two ``fakeregfile_64x64`` stacked and mirrored so that
       every pin faces east
   * - Read and crossbar
     - 26.34 to 84.51
     - 58.17
     - read registers at the macro pins, crossbar input tracks along the full
       height, and the mapper, interleaver logic, encoders and gearbox of each
       line lane in its own half
   * - Banks
     - 84.51 to 117.76
     - 33.25
     - four ``fakeram7_64x256`` in one column with their pins facing west, the
       two banks of each line lane in its half, and ``config_port`` and the
       ``cclk`` entry in the gap at mid-height
   * - East channel
     - 117.76 to 132.79
     - 15.03
     - feedthrough stage 1 and output buffering

A band is 265.41 / 4 = 66.35 um tall. Its two register files take 2 x 28 = 56
um. The four banks take 4 x 46.8 = 187.2 um of the height, and with the banks
at the north and south core edges the gap at mid-height runs from y = 96.48 to
170.64 um, 74.16 um.

Channels beside macros are at least 14 um wide, because shorter rows get no
tap cells. The lane strip (16.9 um), the read column (58.17 um) and the east
channel (15.03 um) meet this. Rows in the 5.75 um gaps between bands run on from
the lane strip into the read column, so they are not short rows.

The cell area is shared out over the columns in proportion to the units' cell
counts:

.. list-table::
   :header-rows: 1

   * - Column
     - Units
     - Cells (estimate from the plan)
     - Cell area
     - Free area
     - Density
   * - Lane strip
     - front ends, half of the feedthrough
     - 14,025
     - 2,656 um2
     - 4,446 um2
     - 60%
   * - Read and crossbar
     - buffers, deskew, crossbar, mappers, interleavers, encoders, gearboxes
     - 26,300
     - 4,980 um2
     - 11,942 um2
     - 42%
   * - Bank gap
     - ``config_port``
     - 1,500
     - 284 um2
     - 1,988 um2
     - 14%
   * - East channel
     - half of the feedthrough
     - 425
     - 80 um2
     - 3,705 um2
     - 2%

The lane strip is the densest column. The east channel is nearly empty, but it
cannot be narrower than 14 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - M4 tracks a pin
   * - West
     - ``host_data0`` to ``host_data3``, ``lclk0`` to ``lclk3`` and
       ``lane_rst_n0`` to ``lane_rst_n3`` in band i, ``ft_out`` over the full
       height
     - 824
     - 6.2
   * - East
     - ``line_data0`` in the south half, ``line_data1`` in the north half,
       ``ft_in`` over the full height, ``cfg_*``, ``cclk`` and ``core_rst_n``
       at mid-height, ``line_valid``
     - 887
     - 5.8
   * - North
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - 75 (M5)

Bit k of ``ft_in`` lies at the height of bit k of ``ft_out``, so the 416 bits
are about 0.64 um apart on each edge. The 265.4 um edges hold 5,529 M4 tracks.

Routing
-------

Signals route on M1 to M7. M8 and M9 carry only the power mesh. The macros
block M1 to M4, so wires cross them on M5 to M7.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Layer
     - Share of tracks
   * - Feedthrough, stage 1 to stage 2
     - 416
     - M6, across the full width
     - 11% of the 3,859 M6 tracks over the height
   * - Line words, output register to pin
     - 400
     - M6, over the bank column
     - 21% of the M6 tracks, with the feedthrough
   * - Crossbar inputs
     - 400
     - M7 and M5, along the full height of the read column
     - 53% of the 755 M7 tracks in the column, 23% of M5 and M7 together

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - rails along the cell rows
   * - M5
     - vertical
     - straps over the core, and straps over every macro to its M4 supply bars
   * - M6
     - horizontal
     - straps
   * - M8
     - horizontal
     - mesh
   * - M9
     - vertical
     - mesh, whose straps are the block's supply pins ``VDD`` and ``VSS``

The static drop is at most 3% per rail, fed over the M9 supply pins. At the
nominal 0.7 V at which the drop is computed this is 21 mV. The macros count
2.5 mW per ``fakeram7_64x256`` and 1.2 mW per ``fakeregfile_64x64``, which is
10 mW for the banks and 9.6 mW for the register files, or 28 mA at 0.7 V. Each
bank draws 3.6 mA and each register file 1.7 mA through the M5 straps over it.
The cell power comes from the workload on the final netlist. The 3% is this
level's share of the drop. The chip's grid from its supply to the M9 pins adds
to it and belongs to the top's share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Sinks
   * - ``cclk``
     - 881.5 ps
     - east pin at mid-height
     - read ports of the eight register files, the four banks, all core
       logic, feedthrough stages 1 and 2
   * - ``lclk0`` to ``lclk3``
     - 941 ps
     - west pin in band i
     - front end i and the write ports of its two register files

All five clocks are mutually asynchronous. Every tree has an insertion delay of
at most 350 ps and a skew of at most 80 ps, macro clock pins included. The
``cclk`` tree runs a trunk from the east pin to the middle column and a spine
north and south on upper layers, and reaches the read ports at x = 26.34 and
feedthrough stage 2 at the west edge. Its farthest sink is about
133 + 133 = 266 um from the pin. Each ``lclk`` tree covers its band, about
26 um by 66 um, and ends at the write clock pins of its two register files at
x = 26.34.

The write and read clock pins of a register file lie 0.1 um apart on its east
face, so each macro joins a lane tree and the core tree. Both pins are balanced
with their own trees. Port registers are clocked close to the mean arrival of
their tree, because the port budgets count from that arrival.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Count
     - Scheme
     - Bound
   * - Write pointer, ``lclk`` i to ``cclk``
     - 4 x 7 bits
     - Gray code, three-flop synchroniser
     - 600 ps from source flop to first stage, 250 ps bit-to-bit spread
   * - Read pointer, ``cclk`` to ``lclk`` i
     - 4 x 7 bits
     - Gray code, three-flop synchroniser
     - as above
   * - Lane status to ``cclk``
     - 4 buses
     - two-flop synchroniser
     - 600 ps
   * - Lane numbers to ``cclk``
     - 4 x 16 bits
     - held data qualified by the synchronised locked bit
     - 600 ps
   * - Settings to ``lclk`` i
     - 4 buses
     - held data with a request and acknowledge handshake
     - 600 ps
   * - Resets
     - 5
     - reset synchroniser
     - 600 ps

Every crossing is constrained by a maximum delay of 600 ps that ignores clock
latency, with its hold check removed, because the two clocks have no phase
relation. The first synchroniser stage of every pointer bit is placed beside
its source register, and each pointer bus is routed as a group to keep the
spread within 250 ps. The spread and delay of the eight pointer buses are
measured from the routed database at both corners.

Elastic-buffer depth
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rows
   * - Buffer depth
     - 64
   * - Largest legal skew, 43 ns at 941 ps a row
     - 46 (45.7)
   * - Word delay inside a front end
     - 3
   * - Smallest synchronised fill at which reading starts
     - 6
   * - Fill of the latest lane when reading starts
     - 7 to 8
   * - Fill of the earliest lane when reading starts
     - at most 8 + 46 + 3 = 57
   * - Write side's count of that fill, read pointer 2 to 4 rows late
     - at most 61
   * - Synchronised fill that ends an alignment attempt
     - above 56

The latest lane holds 7 to 8 rows when its synchronised fill reaches 4,
because the synchronised write pointer lags by 3 to 4 rows. At the largest
legal skew the earliest lane starts three rows below the write side's full
count, and its synchronised fill of 53 to 54 rows is below the excess-skew
threshold. In steady traffic the bench measured 55 to 57 rows on the earliest
lane and 6 to 8 on the latest, and 1.0 ns of core-clock wander passed
(``skew43``). The alignment procedure is in the Accentor-ILV specification,
Alignment.

Timing budgets
--------------

Every path is timed at SS, 0.63 V, 100 C with 5% OCV on cells and nets and
the setup uncertainty of its clock (26 ps on ``cclk``, 28 ps on ``lclk``).
Hold closes at SS and FF with 10 ps of uncertainty. Port budgets count from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Time available
     - Plan
   * - ``host_data`` pin to input register
     - 941 - 28 - 375 = 538 ps
     - register within 10 um of its pin
   * - Output register to ``line_data`` pin
     - 881.5 - 26 - 400 = 455.5 ps
     - register west of the banks, about 50 um of M6 over them
   * - Configuration pins to and from their registers
     - 881.5 - 26 - 485 = 370.5 ps
     - registers at the pins, mid-height
   * - Feedthrough pins to and from their stages
     - 881.5 - 26 - 440 = 415.5 ps
     - stage 1 at the east pins, stage 2 at the west pins
   * - Feedthrough stage 1 to stage 2
     - about 790 ps for about 110 um
     - buffered wire on M6
   * - Read register to crossbar register
     - about 790 ps for up to 200 um and a 16:1 select
     - input tracks along the height, select in the output's half
   * - Macro inputs at FF
     - 50 to 55 ps of hold after derate
     - one or two hold cells an input, room left at the pins

The 790 ps of the internal paths is the 855.5 ps left after the setup
uncertainty, less the launching flop's clock-to-output and the capturing
flop's setup. The minimum input delay of 40 ps on ``host_data`` leaves 30 ps
above the hold uncertainty. The macros carry 1,680 data, address and enable
inputs (78 on each register file, 264 on each bank), so one or two hold cells
an input come to about 1,700 to 3,400 cells. The macro Liberty has a typical
view only, so the constraints derate the macros by 10%, and figures on macro
paths are estimates. SLVT cells are at most 28% of all cells.

Bypass latency
--------------

In bypass, every bit leaves at most nine ``cclk`` cycles after the read that
took it from the elastic buffer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at its end
     - Place
   * - 1
     - buffer macro read
     - read register
     - at the macro pins, x = 26.4
   * - 2
     - crossbar select
     - crossbar register
     - in the line lane's half of the read column
   * - 3
     - symbol mapper and message assembly
     - message register
     - read column
   * - 4
     - interleaver path select
     - interleaver output register
     - read column
   * - 5
     - extended Hamming encode
     - codeword register
     - read column
   * - 6
     - gearbox insert, pad and extract
     - output register (``line_data``)
     - west of the banks
   * - 7 to 9
     - waits for the idle read in each 363 cycles, the second read of a pair
       and a codeword that straddles two line words
     - 
     - 

The six stages leave three cycles for the waits, which a count over the whole
1,089-cycle pattern puts at three at most. No stage can be added on this path,
so long paths found at placement are mended inside these stages.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (estimate from the plan)
   * - 0 to 3
     - ``lclk0`` to ``lclk3``
     - about 800 each
   * - 4 to 15
     - ``cclk``
     - about 800 each

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` on the north edge, so no
chain crosses a clock domain. The chains are stitched by location after the
first global placement. In the ``shift`` mode all five clocks run at 10 ns
with ``scan_mode`` and ``scan_en`` at 1, and a load of 800 flops takes 8 us.
Reset synchroniser flops are on no chain, and no chain ends on the first stage
of a synchroniser. Every clock gate takes ``scan_en`` as its test enable, and
``scan_en`` is distributed through a buffer tree.
