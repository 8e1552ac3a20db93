Accentor-ILV floorplan and clocking
===================================

``accentor_ilv`` is laid out flat, as one level, in an outline twice as tall as
it is wide. Data flows from west to east across the narrow width. The four host
lanes enter on the west edge, each in its own quarter-height band, and the two
line lanes leave on the east edge, line lane 0 in the south half and line lane 1
in the north half. The 416-bit receive-path feedthrough crosses in the other
direction through two register stages. The measured figures below come from
the routed block of run record ``r04_signoff`` (commit d0fb1c0) unless another
run is named.

Outline
-------

The outline is frozen at 133.866 x 267.732 um. The floorplan script derived it
from the synthesised netlist at commit d0fb1c0, and it now takes that width as
given (``FLOORPLAN_DIE_WIDTH``), so changes to repair or scan cannot move the
outline. The utilisation target holds for the routed block, so the cell area
was counted with the growth that the clock trees, timing repair and hold
buffers bring. The clock and route runs measured that growth at 1.13 (run
record ``r03_clock_route``).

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
     - floorplan script, frozen
   * - Cell area of the routed block
     - 10,294 um2, 1.11 times the area at synthesis
     - sign-off, run record ``r04_signoff``
   * - Utilisation of the routed block
     - 53.2% (cells, taps and macros over the core)
     - targets report, run record ``r04_signoff``

The plan estimated 8,000 um2 of cells and an outline of 123 x 247 um. The
front ends came out larger than planned (run record ``r01_first_synthesis``),
which widened the outline by about 9%. The columns below keep the plan's
widths at the west edge and the bank column's position from the east edge.

Columns
-------

The floorplan script finds the macros by their place in the hierarchy, places
them and sets the columns from the core's edges. Standard cells have no region
or fence. Timing-driven global placement decides where each unit's cells go,
so a column holds whatever placement put there.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Width (um)
     - Contents in the routed block
   * - Lane strip
     - 1.08 to 17.98
     - 16.9
     - four bands with lane 0 at the south, the host input registers at their
       pins and part of each front end
   * - Buffer macros
     - 17.98 to 26.34
     - 8.36
     - in each band, two ``fakeregfile_64x64`` stacked and mirrored (``FN``)
       so that every pin faces east
   * - Read and crossbar
     - 26.34 to 84.51
     - 58.17
     - the rest of the front ends, the buffers' read side, pointers and
       synchronisers, the crossbar, mappers, interleaver logic, the
       configuration registers and both feedthrough stages
   * - Banks
     - 84.51 to 117.76
     - 33.25
     - four ``fakeram7_64x256`` in one column with their pins facing west, the
       two banks of each line lane in its half, and in the gap at mid-height
       the encoders' codeword registers and the configuration port registers
   * - East channel
     - 117.76 to 132.79
     - 15.03
     - the gearboxes with their line-word output registers, and port buffers

A band is 265.41 / 4 = 66.35 um tall. Its two register files take 2 x 28 = 56
um, which leaves 10.88 um between the macros of adjacent bands. The four banks
take 4 x 46.8 = 187.2 um of the height, and with the banks at the north and
south core edges the gap at mid-height runs from y = 96.48 to 170.64 um,
74.16 um.

Channels beside macros are at least 14 um wide, because shorter rows get no
tap cells. The lane strip (16.9 um), the read column (58.17 um) and the east
channel (15.03 um) meet this. Rows in the gaps between bands run on from the
lane strip into the read column, so they are not short rows.

The placed cells by column, counted by their position in the routed DEF with
taps and fill left out (run record ``r04_signoff``):

.. list-table::
   :header-rows: 1

   * - Column
     - Cells
     - Cell area (um2)
     - Row area (um2)
     - Density
   * - Lane strip
     - 10,233
     - 1,642
     - 4,485
     - 37%
   * - Buffer macros, between the macros
     - 654
     - 101
     - 346
     - 29%
   * - Read and crossbar
     - 43,382
     - 6,525
     - 15,439
     - 42%
   * - Bank gap
     - 4,412
     - 787
     - 2,466
     - 32%
   * - East channel
     - 8,795
     - 1,239
     - 3,989
     - 31%
   * - Whole block
     - 67,476
     - 10,294
     - 
     - 

The plan put the front ends in the lane strip at 60% density. Placement moved
more than half of them into the read column instead (2,580 of the 6,112
front-end registers lie in the lane strip and 3,375 in the read column), which
leaves the lane strip at 37%. The read column holds two thirds of the cells.

.. list-table:: Registers of the main stages (run record ``r04_signoff``)
   :header-rows: 1

   * - Registers
     - Count
     - x (um)
     - Median x (um)
   * - Host input (``u_front_end*.host_word``)
     - 400
     - 1.2 to 36.3
     - 2.0
   * - Buffer read (``u_buffer*.read_register``)
     - 496
     - 28.5 to 60.2
     - 53.3
   * - Crossbar (``u_crossbar.xbar_data``)
     - 400
     - 59.4 to 86.7
     - 75.0
   * - Message (``u_mapper*.msg0``, ``msg1``)
     - 480
     - 65.7 to 94.6
     - 81.9
   * - Interleaver output (``u_interleaver*.out0``, ``out1``)
     - 480
     - 67.6 to 120.3
     - 91.8
   * - Codeword (``u_encoder*.codeword``)
     - 512
     - 75.2 to 121.4
     - 109.8
   * - Line-word output (``u_gearbox*.line_data``)
     - 400
     - 120.6 to 131.3
     - 130.1
   * - Feedthrough stage 1 (``u_feedthrough.east_stage``)
     - 416
     - 36.8 to 130.8
     - 65.2
   * - Feedthrough stage 2 (``u_feedthrough.west_stage``)
     - 416
     - 28.9 to 105.2
     - 51.8

The feedthrough stages are not at the edges, as the plan had them. Placement
pulled both into the read column, so the long wires of the feedthrough run
from the pins to the stages, and the two stages lie close together. The
feedthrough port budgets pass sign-off in both modes (run record
``r04_signoff``).

Pins
----

The pin script places the pins of each edge on the lowest layer of that
edge's direction from the macro pin layer up, with a free track between
neighbouring pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Tracks a pin
   * - West
     - ``host_data0`` to ``host_data3``, ``lclk0`` to ``lclk3`` and
       ``lane_rst_n0`` to ``lane_rst_n3`` in band i, ``ft_out`` over the full
       height
     - 824
     - M4
     - 6.8
   * - East
     - ``line_data0`` in the south half, ``line_data1`` in the north half,
       ``ft_in`` over the full height, ``cfg_*``, ``cclk``, ``core_rst_n``
       and ``line_valid`` at mid-height
     - 887
     - M4
     - 6.3
   * - North
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - 82

Bit k of ``ft_in`` lies at the height of bit k of ``ft_out``, so the 416 bits
are 0.62 to 0.67 um apart on each edge. The 267.7 um edges hold 5,578 M4
tracks and the north edge 2,789 M5 tracks (routed DEF, run record
``r04_signoff``).

Routing
-------

Signals route on M2 to M7. M8 and M9 carry only the power mesh. The macros
block M1 to M4, so wires cross them on M5 to M7. No bus has a layer or a route
guide of its own, so the router chose every layer. The port nets, from the pin
to the first cell, were routed as below (routed DEF, run record
``r04_signoff``).

.. list-table::
   :header-rows: 1

   * - Nets
     - Wires
     - Routed length (um)
     - Layers by length
   * - ``ft_in``
     - 416
     - 22,657
     - M6 69%, M4 24%, others 7%
   * - ``ft_out``
     - 416
     - 22,037
     - M6 67%, M4 25%, others 8%
   * - ``line_data0``, ``line_data1``
     - 400
     - 4,500
     - M3 44%, M5 25%, M7 13%, others 18%
   * - ``host_data0`` to ``host_data3``
     - 400
     - 2,325
     - M3 35%, M4 26%, M5 25%, M2 13%

Power grid
----------

The grid runs from the M9 straps, which are the block's supply pins ``VDD``
and ``VSS``, down to the M1 and M2 rails of the cell rows. Straps come in
pairs of one ``VSS`` and one ``VDD`` strap. Offsets are those of the first
strap's centre from the core's lower left corner, or from the west edge of a
register file for its own straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, gap (um)
     - Pitch of a pair, offset (um)
     - Region
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, on the row edges
     - cell rows
   * - M5
     - vertical
     - 0.12, 0.072
     - 5.4, 0.3
     - core and banks, not over the register files
   * - M5
     - vertical
     - 0.12, 0.072
     - 1.35, 0.5 (six pairs)
     - over each register file
   * - M6
     - horizontal
     - 0.288, 0.096
     - 5.4, 0.513
     - core
   * - M7
     - vertical
     - 0.544, 0.544
     - 10.8, 4.0
     - core
   * - M7
     - vertical
     - 0.544, 0.544
     - one pair, 3.4
     - over each register file
   * - M8
     - horizontal
     - 1.6, 1.6
     - 10.8, 4.0
     - core
   * - M9
     - vertical
     - 1.6, 1.6
     - 10.8, 4.0
     - core, 12 pairs, the supply pins

Vias join M1 to M2, M2 to M5 and each layer to the next from M4 up. The via
arrays from M6 to M7 have a cut pitch of 0.078 um and those from M8 to M9 one
of 0.114 um, because the default arrays break the cut spacing rules. The
macros' supply pins are horizontal M4 bars, joined by every M5 strap that
crosses them. The core's M5 straps run over the banks. Over a register file
they give way to its own straps, and the core's M7 ``VSS`` strap that passes
0.07 um east of it is cut there.

The static drop is at most 3% per rail, fed over the M9 supply pins. At the
nominal 0.7 V at which the drop is computed this is 21 mV. Each macro draws its
Liberty power at the workload plus the specification's figure of 2.5 mW per
``fakeram7_64x256`` and 1.2 mW per ``fakeregfile_64x64``. That is 7.3 mW
(10.4 mA) for a register file and 5.7 mW (8.2 mA) for a bank, 81 mW of the
block's 130 mW. The cell power comes from the workload on the final netlist.

A register file takes its 10.4 mA within its 8.36 um column. With only the
core's straps, one M5 strap crossed it, and the two-cut vias from M6 down to
that strap and the M6 straps that feed it gave a drop of 19.6 mV (2.80%), where
the rest of the block stayed below 7.2 mV. Its own straps spread that current
over six M5 pairs and an M7 pair.

.. list-table:: Static drop
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
   * - ``VDD``
     - 6.4 mV, 0.92%
     - register file ``u_buffer3.u_sram_lo``, y = 219 um
   * - ``VSS``
     - 8.1 mV, 1.16%
     - register file ``u_buffer2.u_sram_lo``, y = 152 um

The figures come from sign-off's drop check at the typical corner and the
workload's activity, on the block routed with this grid (run record
``r05_grid``). They rest on the macros' typical-only views and are estimates.
The flow's own check at the end of the final report uses the slow corner at
0.63 V and default activity, with the same macro power. On that layout it read
17.7 mV (2.80%) on ``VDD`` and 11.2 mV (1.78%) on ``VSS``. Its ``VSS`` peak
is at the register files. Its ``VDD`` peak lies in the encoder logic just west
of the south banks (x = 80 um, y = 93 um), where the row rails end 5.3 um past
their last ``VDD`` strap. The cells of that 13 x 22 um area draw 2.8 mW at
default activity against 0.93 mW at the workload. Sign-off reads at most 5.4 mV along that edge.

The 3% is this level's share of the drop. The chip's grid from its supply to
the M9 pins adds to it and belongs to the top's share.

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
     - 7,981 sinks: the read ports of the eight register files, the four
       banks, all core logic and both feedthrough stages
   * - ``lclk0`` to ``lclk3``
     - 941 ps
     - west pin in band i
     - 1,601 sinks each: front end i and the write ports of its two
       register files

All five clocks are mutually asynchronous. The tree builder builds each tree
from its clock pin under a skew bound of 40 ps, with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` of the low threshold voltage (``CTS_ARGS`` in ``flow/config.mk``).
No script places a clock buffer or sets the shape of a tree.

The 20 macro clock pins are taken off their clock nets before the build
(``flow/clock_prepare.tcl``), because the builder would otherwise give the
macros a tree of their own, clocked apart from their registers. After the
build, ``flow/clock_finish.tcl`` finds for each macro clock pin the nearest
leaf of its own clock and connects the pin, behind a new buffer of the leaf
buffer's cell, to the net that drives that leaf buffer. A macro clock pin
loads about 25 fF, as much as a whole leaf of registers, so it would slow the
leaf it joined. The nearest cell of the chosen leaf lay 2.9 to 18.7 um from
the macro pin. The write and read clock pins of a register file lie 0.1 um
apart on its east face, so each register file hangs on a lane tree and on the
core tree.

The first levels of the ``cclk`` tree as the builder made them (clock stage
log, run record ``r04_signoff``):

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Location (um)
   * - 0
     - one ``BUFx12f``
     - (131.7, 133.7), beside the pin
   * - 1
     - one ``BUFx12f``
     - (80.9, 138.0), at the west side of the bank gap
   * - 2
     - four ``BUFx12f``
     - (81.1, 53.5), (81.4, 97.5), (75.7, 156.6) and (81.4, 209.5)

Below these the ``cclk`` tree runs 6 to 8 levels from pin to register, with
381 buffers, 308 of them leaf buffers and 86 of them behind the 36 clock
gates. Each ``lclk`` tree has three levels: one root buffer in its band, five
to seven buffers below it, and 39 to 60 leaf buffers. The four lane trees have
49, 51, 66 and 45 buffers.

.. list-table:: Clock trees (targets report, run record ``r04_signoff``)
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``cclk``
     - 273.4
     - 63.3
     - 157.8
     - 40.1
   * - ``lclk0``
     - 166.0
     - 33.7
     - 89.3
     - 18.7
   * - ``lclk1``
     - 163.0
     - 33.3
     - 88.7
     - 20.4
   * - ``lclk2``
     - 184.3
     - 43.3
     - 98.0
     - 22.1
   * - ``lclk3``
     - 171.8
     - 32.0
     - 91.8
     - 17.4

Insertion is the latest clock arrival at a register or macro clock pin, and
skew is that arrival less the earliest one, both with the 5% derates and the
extracted parasitics. The limits are 350 ps and 80 ps. The builder's own
figure for the ``cclk`` registers was 15.6 ps of skew. The targets report
counts the macro clock pins, the derates and the routed wires as well, which
brings the skew to 63.3 ps at SS.

Port registers are clocked close to the mean arrival of their tree, because
the port budgets count from that arrival. Sign-off found every ``cclk`` port
register within 10.1 ps of the mean arrival and every ``lclk`` port register
within 4.7 ps, at SS (run record ``r04_signoff``).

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
relation (``constraints/func.sdc``). No script places the synchroniser stages
or routes a pointer bus as a group. Timing-driven placement under these
maximum delays put each pointer's source register and its first and second
synchroniser stages close together in the read column, where the 56 source
registers lie between x = 44.8 and 58.3 um. A first stage lies 0.9 to 10.3 um from
its source register, and a second stage 1.2 to 7.7 um from its first stage
(routed DEF, run record ``r04_signoff``).

The first stage is not moved next to its source register on purpose. That
would lengthen the wire from the first to the second stage, and the delay of
that wire comes out of the time that the first stage has to settle. The
measured delay and spread of the eight pointer buses are well inside their
bounds:

.. list-table:: Gray pointer buses (targets report, run record ``r04_signoff``)
   :header-rows: 1

   * - Bus
     - From
     - To
     - Spread at SS (ps)
     - Delay at SS (ps)
     - Spread at FF (ps)
     - Delay at FF (ps)
   * - Write pointer 0
     - ``lclk0``
     - ``cclk``
     - 53.9
     - 123.2
     - 23.8
     - 56.7
   * - Read pointer 0
     - ``cclk``
     - ``lclk0``
     - 72.1
     - 135.3
     - 34.5
     - 62.2
   * - Write pointer 1
     - ``lclk1``
     - ``cclk``
     - 52.9
     - 118.6
     - 24.0
     - 54.6
   * - Read pointer 1
     - ``cclk``
     - ``lclk1``
     - 71.9
     - 138.7
     - 34.3
     - 63.6
   * - Write pointer 2
     - ``lclk2``
     - ``cclk``
     - 51.0
     - 116.7
     - 23.4
     - 53.7
   * - Read pointer 2
     - ``cclk``
     - ``lclk2``
     - 77.9
     - 135.9
     - 34.3
     - 62.5
   * - Write pointer 3
     - ``lclk3``
     - ``cclk``
     - 54.1
     - 124.0
     - 23.7
     - 57.1
   * - Read pointer 3
     - ``cclk``
     - ``lclk3``
     - 83.2
     - 140.1
     - 36.3
     - 64.8

Delay runs from the source register's clock pin to the first stage, and spread
is the latest arrival of a bus bit at its first stage less the earliest, both
with the 5% derates and the extracted parasitics. The bounds are 600 ps and
250 ps.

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
     - 4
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
     - Layout (run record ``r04_signoff``)
   * - ``host_data`` pin to input register
     - 941 - 28 - 375 = 538 ps
     - input registers at x = 1.2 to 36.3 um, median 2.0 um
   * - Output register to ``line_data`` pin
     - 881.5 - 26 - 400 = 455.5 ps
     - output registers in the east channel, x = 120.6 to 131.3 um
   * - Configuration pins to and from their registers
     - 881.5 - 26 - 485 = 370.5 ps
     - port registers around the bank gap, median x = 96.9 um
   * - Feedthrough pins to and from their stages
     - 881.5 - 26 - 440 = 415.5 ps
     - stages in the read column, up to about 105 um from their pins
   * - Feedthrough stage 1 to stage 2
     - about 790 ps
     - the two stages close together in the read column
   * - Read register to crossbar register
     - about 790 ps for up to 200 um and a 16:1 select
     - read registers at x = 28.5 to 60.2 um, crossbar registers at 59.4 to
       86.7 um
   * - Macro inputs at FF
     - 50 to 55 ps of hold after derate
     - 72 hold buffers on paths into macro inputs

The 790 ps of the internal paths is the 855.5 ps left after the setup
uncertainty, less the launching flop's clock-to-output and the capturing
flop's setup. The minimum input delay of 40 ps on ``host_data`` leaves 30 ps
above the hold uncertainty. Sign-off passed every path with a worst setup
slack of +66.4 ps at SS and a worst hold slack of +7.9 ps at FF (run record
``r04_signoff``). Hold repair added 5,630 hold buffers over the block, and only
72 of them lie on paths into the macros' 1,680 data, address and enable
inputs. The macro Liberty has a typical view only, so the constraints derate
the macros by 10%, and figures on macro paths are estimates. SLVT cells are
0.6% of all cells (427 of 67,476, targets report, run record
``r04_signoff``) against a limit of 28%.

Bypass latency
--------------

In bypass, every bit leaves at most nine ``cclk`` cycles after the read that
took it from the elastic buffer. The bench measured nine cycles (``latency``,
run record ``r04_signoff``).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at its end
     - Median x (um), run record ``r04_signoff``
   * - 1
     - buffer macro read
     - read register
     - 53.3
   * - 2
     - crossbar select
     - crossbar register
     - 75.0
   * - 3
     - symbol mapper and message assembly
     - message register
     - 81.9
   * - 4
     - interleaver path select
     - interleaver output register
     - 91.8
   * - 5
     - extended Hamming encode
     - codeword register
     - 109.8
   * - 6
     - gearbox insert, pad and extract
     - output register (``line_data``)
     - 130.1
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

The block holds 14,276 scan flops in 16 chains. Each chain stays inside one
clock domain, so no lockup latch is needed, and each domain gets chains in
proportion to its flops: two for each lane clock and eight for ``cclk``. A
third chain on one lane clock would leave ``cclk`` seven chains of 1,132 flops,
so this split gives the shortest longest chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 and 1
     - ``lclk0``
     - 794 and 795
   * - 2 and 3
     - ``lclk1``
     - 794 and 795
   * - 4 and 5
     - ``lclk2``
     - 794 and 795
   * - 6 and 7
     - ``lclk3``
     - 795 and 794
   * - 8 to 15
     - ``cclk``
     - 990 each

The longest chain is 11% above the mean of 892 flops, and a load takes 990
shifts (9.9 us at 100 MHz). Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` on the north edge, and the ports of the lane chains lie in the
west half of that edge.

The chains are stitched after the first global placement. Each domain is cut
into equal regions, each cut across the longer side at the median flop, and the
regions are numbered from the west. Inside a region the flops follow a Hilbert
curve that starts and ends on the region's north side. Once the clock trees are
built, and before the hold repair, every chain is ordered again by leaf of the
tree: the flops of one leaf net follow one another, and the leaves follow the
curve order of their centres. Two neighbours on one leaf see almost no skew,
whereas a shift path between two leaves needed hold buffers in about one case
in four at commit d0fb1c0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Longest
     - Longest over mean
     - Leaf changes along the chains
     - Hold buffers on shift paths
     - Hold buffers in the block
   * - one for each lane clock, 12 for ``cclk``, stripe order (commit d0fb1c0)
     - 1,589
     - 78%
     - 3,842
     - 1,121
     - 5,630
   * - two for each lane clock, eight for ``cclk``, leaf order
     - 990
     - 11%
     - 485
     - 75
     - 4,220

The second row is the routed block of these scripts (``make final``). A hold
buffer counts as on a shift path where it lies between the output of one scan
flop and the scan input of the next. The leaf order makes the flop-to-flop
shift wiring 28,200 um long, against 27,400 um at commit d0fb1c0.

Reset synchroniser flops stay plain flops on no chain, as does the first stage
of every synchroniser whose output feeds only its second stage. No chain ends
on a flop that takes data from another clock within three gates, repair
buffers not counted, because a synchroniser's first stage may drive nothing but
its second stage. Each chain ends in a buffer of its own that drives
``scan_out``. Every clock gate takes ``scan_en`` as its test enable, and
``scan_en`` is distributed through a buffer tree. In the ``shift`` mode all
five clocks run at 10 ns with ``scan_mode`` and ``scan_en`` at 1.
