Accentor-ILV floorplan and clocking
===================================

``accentor_ilv`` is laid out flat, as one level, in an outline twice as tall as
it is wide. Data flows from west to east across the narrow width. The four host
lanes enter on the west edge, each in its own quarter-height band, and the two
line lanes leave on the east edge, line lane 0 in the south half and line lane 1
in the north half. The 416-bit receive-path feedthrough crosses in the other
direction through two register stages. The measured figures below come from
the routed block of run record ``r05_closure`` unless another run is named.

Outline
-------

The floorplan script sizes the core from the synthesised netlist for 53%
utilisation of the routed block, so the cell area is counted with the growth
that the clock trees, timing repair and hold buffers bring. That growth, the
routed cell and tap area over the synthesised cell area, is 1.09. The block
must also fit within the outline frozen at RTL freeze, 133.866 x 267.732 um
(35,900 um2, a goal of the locked limits), and the script stops if the die
would be larger.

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
     - (9,239 x 1.09 + 8,097) / 0.53 = 34,278 um2
     - floorplan script
   * - Core
     - 130.356 x 262.710 um (34,246 um2)
     - rows of the site grid inside a 1.08 um margin
   * - Die
     - 132.516 x 265.032 um (35,121 um2), exactly 2:1
     - floorplan script, at most 35,900 um2
   * - Cell area of the routed block
     - 9,867 um2 and 187 um2 of taps, 1.09 times the area at synthesis
     - sign-off, run record ``r05_closure``
   * - Utilisation of the routed block
     - 53.0% (cells, taps and macros over the core)
     - targets report, run record ``r05_closure``

The clock and route runs first measured a growth of 1.13 (run record
``r03_clock_route``), and the outline sized with it, 133.866 x 267.732 um,
was frozen at RTL freeze (run record ``r04_signoff``). The flow now inserts
fewer repair and hold buffers (Inserted buffers), and the first layout built
that way in the frozen outline read 51.9%, outside the target. The core is
therefore sized with the growth of 1.09 measured on that layout, and the die
takes 98% of the frozen outline's area.

The plan estimated 8,000 um2 of cells and an outline of 123 x 247 um. The
front ends came out larger than planned (run record ``r01_first_synthesis``),
which widened the outline by about 8%. The columns below keep the plan's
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
     - 26.34 to 83.16
     - 56.82
     - the rest of the front ends, the buffers' read side, pointers and
       synchronisers, the crossbar, mappers, interleaver logic, the
       configuration registers and both feedthrough stages
   * - Banks
     - 83.16 to 116.41
     - 33.25
     - four ``fakeram7_64x256`` in one column with their pins facing west, the
       two banks of each line lane in its half, and in the gap at mid-height
       the encoders' codeword registers and the configuration port registers
   * - East channel
     - 116.41 to 131.44
     - 15.03
     - the gearboxes with their line-word output registers, and port buffers

A band is 262.71 / 4 = 65.68 um tall. Its two register files take 2 x 28 = 56
um. Each macro is moved to the nearest row whose tracks meet its pins, so 8.72
to 10.88 um are left between the macros of adjacent bands. The four banks take
4 x 46.8 = 187.2 um of the height, and with the banks at the north and south
core edges the gap at mid-height runs from y = 96.48 to 168.48 um, 72 um.

Channels beside macros are at least 14 um wide, because shorter rows get no
tap cells. The lane strip (16.9 um), the read column (56.82 um) and the east
channel (15.03 um) meet this. Rows in the gaps between bands run on from the
lane strip into the read column, so they are not short rows.

The placed cells by column, counted by their position in the routed DEF with
taps and fill left out (run record ``r05_closure``):

.. list-table::
   :header-rows: 1

   * - Column
     - Cells
     - Cell area (um2)
     - Row area (um2)
     - Density
   * - Lane strip
     - 9,087
     - 1,504
     - 4,440
     - 34%
   * - Buffer macros, between the macros
     - 399
     - 56
     - 324
     - 17%
   * - Read and crossbar
     - 41,002
     - 6,399
     - 14,927
     - 43%
   * - Bank gap
     - 3,907
     - 693
     - 2,394
     - 29%
   * - East channel
     - 8,501
     - 1,215
     - 3,947
     - 31%
   * - Whole block
     - 62,896
     - 9,867
     - 
     - 

The plan put the front ends in the lane strip at 60% density. Placement moved
more than half of them into the read column instead (2,466 of the 6,112
front-end registers lie in the lane strip and 3,573 in the read column), which
leaves the lane strip at 34%. The read column holds two thirds of the cells.

.. list-table:: Registers of the main stages (run record ``r05_closure``)
   :header-rows: 1

   * - Registers
     - Count
     - x (um)
     - Median x (um)
   * - Host input (``u_front_end*.host_word``)
     - 400
     - 1.2 to 38.6
     - 2.0
   * - Buffer read (``u_buffer*.read_register``)
     - 496
     - 28.5 to 58.3
     - 53.9
   * - Crossbar (``u_crossbar.xbar_data``)
     - 400
     - 57.6 to 85.1
     - 73.9
   * - Message (``u_mapper*.msg0``, ``msg1``)
     - 480
     - 62.6 to 93.9
     - 79.9
   * - Interleaver output (``u_interleaver*.out0``, ``out1``)
     - 480
     - 66.4 to 119.0
     - 87.9
   * - Codeword (``u_encoder*.codeword``)
     - 512
     - 73.3 to 124.4
     - 108.2
   * - Line-word output (``u_gearbox*.line_data``)
     - 400
     - 118.5 to 130.0
     - 128.2
   * - Feedthrough stage 1 (``u_feedthrough.east_stage``)
     - 416
     - 42.7 to 122.7
     - 64.7
   * - Feedthrough stage 2 (``u_feedthrough.west_stage``)
     - 416
     - 14.5 to 92.4
     - 48.6

The feedthrough stages are not at the edges, as the plan had them. Placement
pulled both into the read column, so the long wires of the feedthrough run
from the pins to the stages, and the two stages lie close together. The
feedthrough port budgets pass sign-off in both modes (run record
``r05_closure``).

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
     - 6.7
   * - East
     - ``line_data0`` in the south half, ``line_data1`` in the north half,
       ``ft_in`` over the full height, ``cfg_*``, ``cclk``, ``core_rst_n``
       and ``line_valid`` at mid-height
     - 887
     - M4
     - 6.2
   * - North
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - 81

Bit k of ``ft_in`` lies at the height of bit k of ``ft_out``, so the 416 bits
are 0.62 to 0.67 um apart on each edge. The 265.0 um edges hold 5,522 M4
tracks and the north edge 2,761 M5 tracks (routed DEF, run record
``r05_closure``).

Routing
-------

Signals route on M2 to M7. M8 and M9 carry only the power mesh. The macros
block M1 to M4, so wires cross them on M5 to M7. No bus has a layer or a route
guide of its own, so the router chose every layer. The port nets, from the pin
to the first cell, were routed as below (routed DEF, run record
``r05_closure``).

.. list-table::
   :header-rows: 1

   * - Nets
     - Wires
     - Routed length (um)
     - Layers by length
   * - ``ft_in``
     - 416
     - 24,593
     - M6 68%, M4 27%, others 5%
   * - ``ft_out``
     - 416
     - 19,595
     - M6 68%, M4 22%, others 10%
   * - ``line_data0``, ``line_data1``
     - 400
     - 4,357
     - M3 46%, M5 27%, M7 12%, others 15%
   * - ``host_data0`` to ``host_data3``
     - 400
     - 2,938
     - M5 33%, M3 29%, M4 25%, M2 11%, others 3%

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
block's 129 mW (run record ``r05_closure``). The cell power comes from the
workload on the final netlist.

A register file takes its 10.4 mA within its 8.36 um column. With only the
core's straps, one M5 strap crossed it, and the two-cut vias from M6 down to
that strap and the M6 straps that feed it gave a drop of 19.6 mV (2.80%), where
the rest of the block stayed below 7.2 mV (run record ``r04_signoff``). Its
own straps spread that current over six M5 pairs and an M7 pair.

.. list-table:: Static drop
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
   * - ``VDD``
     - 6.4 mV, 0.91%
     - register file ``u_buffer0.u_sram_hi``, y = 46 um
   * - ``VSS``
     - 8.1 mV, 1.16%
     - register file ``u_buffer3.u_sram_lo``, y = 217 um

The figures come from sign-off's drop check at the typical corner and the
workload's activity (run record ``r05_closure``). They rest on the macros'
typical-only views and are estimates. The flow's own check at the end of the
final report uses the slow corner at 0.63 V and default activity, with each
macro's power counted as sign-off counts it, and feeds the grid along the
whole length of every M9 strap. On the same layout it read 12.8 mV (2.03%) on
``VDD`` and 13.7 mV (2.18%) on ``VSS``. Both peaks lie in the encoder logic
just west of the south banks (x = 80 um, y = 54 um), where the row rails end
at the bank column. Sign-off reads at most 4.7 mV in that area.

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
No script places a clock buffer or sets the shape of a tree, apart from the
macro clock buffers below.

The 20 macro clock pins are taken off their clock nets before the build
(``flow/clock_prepare.tcl``), because the builder would otherwise give the
macros a tree of their own, clocked apart from their registers. After the
build, ``flow/clock_finish.tcl`` finds for each macro clock pin the nearest
leaf of its own clock and connects the pin, behind a new buffer of the leaf
buffer's cell, to the net that drives that leaf buffer. A macro clock pin
loads about 25 fF, as much as a whole leaf of registers, so it would slow the
leaf it joined. The nearest cell of the chosen leaf lay 2.4 to 19.5 um from
the macro pin. The write and read clock pins of a register file lie 0.1 um
apart on its east face, so each register file hangs on a lane tree and on the
core tree.

A macro data input must hold for 50 ps after the clock. To give it that time
with fewer hold buffers, each macro clock buffer is then moved up its tree,
one level at a time, for as long as the macro's early arrival at SS stays
within 45 ps of the latest register arrival of its clock. The other 35 ps of
the 80 ps skew limit are kept for the routed clock wires, which the estimates
miss. At the clock stage of run record ``r05_closure`` the ``cclk`` macros
came out 22 to 41 ps ahead of the latest ``cclk`` register (231 to 251 ps
against 272 ps), and the register-file write clocks 15 to 44 ps ahead of the
latest register of their lane clock. Five of the eight write clocks hang on the
root net of their lane tree.

The first levels of the ``cclk`` tree as the builder made them (routed DEF,
run record ``r05_closure``):

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Location (um)
   * - 0
     - one ``BUFx12f``
     - (130.4, 132.3), beside the pin
   * - 1
     - one ``BUFx12f``
     - (71.8, 135.5), in the read column west of the bank gap
   * - 2
     - one ``BUFx8`` and four ``BUFx12f``
     - (72.1, 165.0) and (69.0, 41.9), (76.0, 95.0), (72.6, 176.3), (73.7,
       211.1)

Every ``cclk`` register and all but one macro lie six cells below the pin, a
clock gate counted as one. The tree has 295 buffers, the 12 macro clock buffers included, of which
217 are leaf buffers and 72 lie behind the 36 clock gates. Each ``lclk`` tree
has three levels: one root buffer in its band, six or seven buffers below it,
and 39 to 55 leaf buffers. The four lane trees have 49, 52, 48 and 65 buffers,
two macro clock buffers each included.

.. list-table:: Clock trees (targets report, run record ``r05_closure``)
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``cclk``
     - 265.9
     - 61.2
     - 152.5
     - 36.0
   * - ``lclk0``
     - 156.7
     - 51.0
     - 87.1
     - 30.8
   * - ``lclk1``
     - 168.5
     - 52.8
     - 94.0
     - 31.8
   * - ``lclk2``
     - 160.4
     - 31.5
     - 86.5
     - 16.9
   * - ``lclk3``
     - 196.3
     - 39.6
     - 105.1
     - 23.5

Insertion is the latest clock arrival at a register or macro clock pin, and
skew is that arrival less the earliest one, both with the 5% derates and the
extracted parasitics. The limits are 350 ps and 80 ps. The builder's own
figure for the ``cclk`` registers was 12.2 ps of skew (clock stage log). The
targets report counts the macro clock pins, the derates and the routed wires
as well, which brings the skew to 61.2 ps at SS. The macro clock pins are
clocked early on purpose, which widens the skew of the lane trees. At SS it
is 31.5 to 52.8 ps here, against 32.0 to 43.3 ps with the macros on their
nearest leaf (run record ``r04_signoff``).

Port registers are clocked close to the mean arrival of their tree, because
the port budgets count from that arrival. Sign-off found every ``cclk`` port
register within 10.0 ps of the mean arrival and every ``lclk`` port register
within 5.0 ps, at SS (run record ``r05_closure``).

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
registers lie between x = 42.8 and 56.2 um. A first stage lies 0.4 to 8.4 um
from its source register, and a second stage 0.5 to 8.0 um from its first
stage (routed DEF, run record ``r05_closure``).

The first stage is not moved next to its source register on purpose. That
would lengthen the wire from the first to the second stage, and the delay of
that wire comes out of the time that the first stage has to settle. The
measured delay and spread of the eight pointer buses are well inside their
bounds:

.. list-table:: Gray pointer buses (targets report, run record ``r05_closure``)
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
     - 65.3
     - 131.1
     - 29.5
     - 60.2
   * - Read pointer 0
     - ``cclk``
     - ``lclk0``
     - 69.3
     - 136.8
     - 32.7
     - 62.8
   * - Write pointer 1
     - ``lclk1``
     - ``cclk``
     - 58.6
     - 127.8
     - 25.1
     - 58.5
   * - Read pointer 1
     - ``cclk``
     - ``lclk1``
     - 74.7
     - 144.2
     - 35.5
     - 65.8
   * - Write pointer 2
     - ``lclk2``
     - ``cclk``
     - 68.9
     - 137.8
     - 29.8
     - 63.0
   * - Read pointer 2
     - ``cclk``
     - ``lclk2``
     - 76.7
     - 142.9
     - 35.6
     - 65.1
   * - Write pointer 3
     - ``lclk3``
     - ``cclk``
     - 67.3
     - 134.7
     - 29.3
     - 61.3
   * - Read pointer 3
     - ``cclk``
     - ``lclk3``
     - 72.1
     - 143.3
     - 34.2
     - 65.8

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
threshold. In steady traffic the synchronised fills read 54 to 56 rows on the
earliest lane and 5 to 7 on the latest, and 1.0 ns of core-clock wander passed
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
     - Layout (run record ``r05_closure``)
   * - ``host_data`` pin to input register
     - 941 - 28 - 375 = 538 ps
     - input registers at x = 1.2 to 38.6 um, median 2.0 um
   * - Output register to ``line_data`` pin
     - 881.5 - 26 - 400 = 455.5 ps
     - output registers in the east channel, x = 118.5 to 130.0 um
   * - Configuration pins to and from their registers
     - 881.5 - 26 - 485 = 370.5 ps
     - port registers around the bank gap, median x = 101 um
   * - Feedthrough pins to and from their stages
     - 881.5 - 26 - 440 = 415.5 ps
     - stages mostly in the read column, up to about 92 um from their pins
   * - Feedthrough stage 1 to stage 2
     - about 790 ps
     - the two stages close together in the read column
   * - Read register to crossbar register
     - about 790 ps for up to 200 um and a 16:1 select
     - read registers at x = 28.5 to 58.3 um, crossbar registers at 57.6 to
       85.1 um
   * - Macro inputs at FF
     - 50 to 55 ps of hold after derate
     - macro clock buffers moved up their trees, 2,126 hold buffers
       whose worst hold path ends at a macro input

The 790 ps of the internal paths is the 855.5 ps left after the setup
uncertainty, less the launching flop's clock-to-output and the capturing
flop's setup. The minimum input delay of 40 ps on ``host_data`` leaves 30 ps
above the hold uncertainty. Sign-off passed every path with a worst setup
slack of +63.0 ps at SS and a worst hold slack of +6.2 ps at FF (run record
``r05_closure``). The macro Liberty has a typical view only, so the
constraints derate the macros by 10%, and figures on macro paths are
estimates. SLVT cells are 0.9% of all cells (553 of 62,896, targets report,
run record ``r05_closure``) against a limit of 28%.

Inserted buffers
----------------

``make buffer-census`` (``scripts/buffer_census.tcl``) sorts every buffer
that the flow inserted by its cause and fails on one that it cannot place. A
hold buffer goes by the worst hold path through it at FF. Clock buffers, the
scan output buffers and the buffers of synthesis are not counted.

.. list-table:: Inserted buffers (buffer census)
   :header-rows: 1

   * - Cause
     - Run record ``r04_signoff``
     - Run record ``r05_closure``
   * - Port buffers
     - 1,686
     - 1,706
   * - Repair within global placement
     - 2,300
     - 0
   * - Slew, capacitance and fanout repair
     - 364
     - 1,518
   * - Setup repair
     - 1,200
     - 418
   * - Hold, functional paths
     - 76
     - 20
   * - Hold, shift paths
     - 1,008
     - 71
   * - Hold, macro inputs
     - 4,207
     - 2,126
   * - Hold, ports
     - 339
     - 505
   * - Inserted by the flow in all
     - 11,180
     - 6,364

Four changes to the flow brought the count down. The placer no longer
repairs nets during global placement (``GPL_KEEP_OVERFLOW`` is 0), where
cells still stand far from their places, and leaves that work to the repair
after placement and after the tree. The weak cells are barred by family, not
by size, so that the delay cells ``HB1xp67`` to ``HB4xp67`` are left to hold
repair, which otherwise strings plain buffers. Each macro clock buffer is
moved up its tree (Clocks), so that macros are clocked earlier against their
50 ps input hold. The ECO repairs hold to 0 ps only at the ends that miss, and
puts a delay cell at any end that the repair leaves short, so that ends which
meet hold narrowly are left alone. In run record ``r05_closure`` the ECO
found no end below 0 ps and left the layout as routed. Slew, capacitance and
fanout repair rose to 1,518 buffers, 365 of them in the ``scan_en`` tree,
which the flow now repairs as below. The rest is the work that the placer's
own passes did before, with 2,664 buffers between the two classes, now done
once on legal places with 1,153.

``scan_en`` is held constant by case analysis in both modes, which hides the
slew of its buffer tree from repair, while sign-off checks that slew in both
modes. The flow therefore lifts the constant for a slew repair of the tree,
once after the clock tree is built and once in the ECO.

Bypass latency
--------------

In bypass, every bit leaves at most nine ``cclk`` cycles after the read that
took it from the elastic buffer. The bench measured nine cycles (``latency``,
run record ``r05_closure``).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at its end
     - Median x (um), run record ``r05_closure``
   * - 1
     - buffer macro read
     - read register
     - 53.9
   * - 2
     - crossbar select
     - crossbar register
     - 73.9
   * - 3
     - symbol mapper and message assembly
     - message register
     - 79.9
   * - 4
     - interleaver path select
     - interleaver output register
     - 87.9
   * - 5
     - extended Hamming encode
     - codeword register
     - 108.2
   * - 6
     - gearbox insert, pad and extract
     - output register (``line_data``)
     - 128.2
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
     - 795 and 794
   * - 2 and 3
     - ``lclk1``
     - 794 and 795
   * - 4 and 5
     - ``lclk2``
     - 794 and 795
   * - 6 and 7
     - ``lclk3``
     - 794 and 795
   * - 8 to 15
     - ``cclk``
     - 990 each

The longest chain is 11% above the mean of 892 flops, and a load takes 990
shifts (9.9 us at 100 MHz). Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` on the north edge, and the ports of the lane chains lie in the
west half of that edge.

The chains are stitched after the first global placement
(``flow/scan_stitch.tcl``). Each domain is cut into equal regions, each cut
across the longer side at the median flop, and the regions are numbered from
the west. Inside a region the flops follow a Hilbert curve that starts and
ends on the region's north side. Once the clock trees are built, and before
the hold repair, every chain is ordered again by leaf of the tree
(``flow/scan_order.tcl``, run from ``flow/clock_finish.tcl``). The flops of one
leaf net follow one another, and the leaves follow the curve order of their
centres. Two neighbours on one leaf see almost no skew, whereas a shift path
between two leaves often needs a hold buffer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Longest
     - Longest over mean
     - Leaf changes along the chains
     - Hold buffers on shift paths
     - Hold buffers in the block
   * - one for each lane clock, 12 for ``cclk``, stripe order (run record
       ``r04_signoff``)
     - 1,589
     - 78%
     - 3,842
     - 1,008
     - 5,630
   * - two for each lane clock, eight for ``cclk``, leaf order (run record
       ``r05_closure``)
     - 990
     - 11%
     - 510
     - 71
     - 2,722

The hold buffers are those of the buffer census (Inserted buffers, above),
which puts a hold buffer on a shift path where its worst hold path runs from
a register to a scan input. The leaf changes are those that the reordering
reports at the clock stage.

Reset synchroniser flops stay plain flops on no chain, as does the first stage
of every synchroniser whose output feeds only its second stage. No chain ends
on a flop that takes data from another clock within three gates, repair
buffers not counted, because a synchroniser's first stage may drive nothing but
its second stage. Each chain ends in a buffer of its own that drives
``scan_out``. Every clock gate takes ``scan_en`` as its test enable, and
``scan_en`` is distributed through a buffer tree. In the ``shift`` mode all
five clocks run at 10 ns with ``scan_mode`` and ``scan_en`` at 1.

Release 2.0
-----------

Release 2.0 builds the function of release 1.1, the RTL of ``rtl/`` with
``eco/lane_id_rtl.patch`` applied, through the whole flow as the block's next
full build. It runs as a flow variant with a work folder and a settings file
of its own, and ``signoff/accentor_ilv_2.toml`` signs it off. Scripts that
release 1.0 also runs take the values of release 2.0 from variables whose
defaults are those of release 1.0, so release 1.0 still rebuilds byte for byte
and release 1.1 still builds on it. Release 2.0 keeps the floorplan, pins,
power grid and clock structure described above, in an outline sized for the
larger netlist. As a full build it also places the table clock gates with the
tree, recovers buffers, carries spare cells for later metal-only changes and
gives ``scan_en`` a designed tree, none of which the release 1.1 ECO could do.

The release 2.0 figures below are budgets and estimates, set before its first
layout against the routed release 1.0 block (run record ``r05_closure``) and
the release 1.1 ECO (run record ``r06_lane_id``).

A paragraph that begins with "As built" gives what the build does where it
differs from the budget or adds to it. Its figures are those of the release
2.0 layout (run record ``r07_release_2``), the build of commit c6e59cd. The
Makefile's release 2.0 targets build the variant
(``make rel2-synth``, ``rel2-place``, ``rel2-final``, ``rel2-eco``,
``rel2-targets``, ``rel2-checks`` and ``signoff-2``) with the settings of
``flow/config_2.mk``, which includes ``flow/config.mk`` and sets only what
differs. After the first global placement, ``flow/place_additions.tcl``
stitches the chains (``flow/scan_stitch.tcl``), adds the spare cells
(``flow/spare_cells.tcl``) and builds the ``scan_en`` tree
(``flow/scan_enable_tree.tcl``).

Outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The outline keeps the rule of release 1.0: 53% utilisation of the routed
block (cells, taps and macros over the core) in a die exactly twice as tall as
it is wide. The routed release 1.1 block gives the expected size, and the
floorplan script's own sizing gives nearly the same.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - Cells of the routed release 1.1 block
     - 10,172 um2
     - sign-off, run record ``r06_lane_id``
   * - Taps
     - 187 um2
     - routed block, run record ``r05_closure``
   * - Macros
     - 8,097 um2
     - macro LEF
   * - Core at 53%
     - (10,172 + 187 + 8,097) / 0.53 = 34,824 um2
     - 
   * - Die for that core
     - 133.596 x 267.192 um (35,696 um2)
     - rows and sites as the floorplan script rounds them
   * - Cells at synthesis, scan flops included
     - 9,239 + 239 + 33 = 9,511 um2 (estimate)
     - release 1.0 (run record ``r05_closure``), the 239 um2 that synthesis
       of the release 1.1 RTL adds (Accentor-ILV specification, Size budget
       of release 1.1), and the scan flops of its 452 new registers
   * - Spare cells with their tie cells
     - 41 um2
     - Spare cells, below
   * - Core target of the floorplan script
     - (9,511 x 1.09 + 41 + 8,097) / 0.53 = 34,916 um2
     - growth of 1.09, run record ``r05_closure``
   * - Die from the script
     - 133.758 x 267.516 um (35,782 um2), core 131.598 x 265.140 um
     - estimate
   * - Limit
     - 35,900 um2
     - the specification's limit, frozen at RTL freeze

The floorplan script sizes the core from the synthesised netlist with the
growth of 1.09 measured on release 1.0 and adds the area of the spare cells
without growth, because no repair touches them. The die stays inside the
specification's 35,900 um2 as long as the synthesised cell area stays below
about 9,577 um2, 0.7% above the estimate. Above that the script stops. The
outline is about 0.9% wider and taller than release 1.0's. With fewer
inserted buffers than release 1.0 (Cells and inserted buffers of release 2.0,
below), the routed utilisation will read slightly below 53%, well within the
point of the target.

As built, the floorplan script counted 9,502.5 um2 of synthesised cells with
their scan flops and 48 um2 of spare cells (``FLOORPLAN_SPARE_AREA``), the
area that the spare cells take as built (47.8 um2). It gave the die of the
estimate, 133.758 x 267.516 um (35,782 um2), with a core of 131.598 x 265.140
um. In the release 2.0 layout the routed block reads 53.0%, with 63,886 cells
besides taps and fill (10,215 um2), 432 spare and tie cells among them. SLVT
cells are 3.4% of them (2,193).

Pins of release 2.0
~~~~~~~~~~~~~~~~~~~

Every port stays on the same edge, in the same order and at the same relative
position as in release 1.0 (Pins, above). Each pin lies at the same fraction of
its edge's length as in release 1.0, on the nearest track of its layer, so the
top sees no change but the larger outline. The ``[frozen]`` table of
``signoff/accentor_ilv_2.toml`` checks the ports and the pin order against the
routed release 1.0 layout. The floorplan check compares the relative position
of every pin with release 1.0's. On the taller edges the 416 feedthrough bits
lie 0.63 to 0.68 um apart.

As built, ``flow/pins.tcl`` takes the places from release 1.0's placed layout,
whose DEF ``PINS_REFERENCE`` names and whose pins are those of the routed
block. It scales each place along its edge by the ratio of the two outlines
and puts the pin on the nearest track of its layer. The floorplan check
(``scripts/check_floorplan.py --reference``) fails the placed layout when a
port leaves its edge, changes its order on that edge or lies more than 1 um
from its scaled place. The ``[frozen]`` table compares the ports and the pin
order with the same placed layout of release 1.0. On the nearest tracks,
neighbouring feedthrough pins lie 0.624 to 0.720 um apart. The integration
notes give the pin positions of the release 2.0 layout (Release 2.0, Pins of
release 2.0).

Columns of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The columns are those of release 1.0 (Columns, above). The widths at the west
edge and the bank column's distance from the east edge are kept, so the extra
width goes to the read and crossbar column. The positions below are for the
core that the script is expected to give (estimate).

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Width (um)
     - Release 1.0 width (um)
   * - Lane strip
     - 1.08 to 17.98
     - 16.9
     - 16.9
   * - Buffer macros
     - 17.98 to 26.34
     - 8.36
     - 8.36
   * - Read and crossbar
     - 26.34 to 84.40
     - 58.06
     - 56.82
   * - Banks
     - 84.40 to 117.65
     - 33.25
     - 33.25
   * - East channel
     - 117.65 to 132.68
     - 15.03
     - 15.03

A band is 265.14 / 4 = 66.29 um tall, and the gap between the north and south
banks is 265.14 - 187.2 = 77.9 um (release 1.0: 72 um). The lookup logic of
release 1.1 (the table, the entry select, the taken bits with their
comparator and the lookup control) belongs in the read column at mid-height,
between the register files and the banks, next to the configuration port and
the deskew control that it joins. The release 1.1 ECO put it there (run record
``r06_lane_id``). As for every other unit, no region or fence holds it, and
timing-driven placement is expected to put it beside the cells it connects to.

As built, the columns are those of the table, with the banks from x = 84.40
to 117.65 um. The macros of the two southern bands stand at the heights of
release 1.0, and those of the two northern bands 2.16 um higher. The gap
between the north and south banks runs from y = 96.48 to 170.64 um, 74.16 um,
because the banks keep 3.78 um in all between each other and to the core
edges.

Cells and inserted buffers of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer census (Inserted buffers, above) sorts the buffers that the flow
inserts by cause. The project's target for release 2.0 is no more inserted
buffers than release 1.0's 6,364, class by class in the census. Where a margin
of the section Margins of release 2.0 needs more cells than this target allows,
the margin wins, and the report lists the count with its cause.

The routed release 1.0 block has 581 buffers and inverters between the
``scan_en`` port and its 14,312 SE pins. The census counts 365 of them, named
by slew repair, as slew, capacitance and fanout repair, and the other 216,
named by rebuffering, as setup repair. The section Inserted buffers above
gives the first figure, and the Accentor-ILV specification, Size budget, the
sum of both. The table below takes the tree out of both classes, so that
setup repair of release 1.0 on data paths is 418 - 216 = 202 buffers and slew
repair outside the tree 1,518 - 365 = 1,153.

.. list-table:: Cells by class (census and routed netlist of run records
   ``r05_closure`` and ``r06_lane_id``)
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Release 2.0 budget
     - Reason for the budget
   * - Logic, tie cells and scan output buffers
     - 41,622
     - 42,525
     - about 42,450
     - release 1.0's and the 825 cells that synthesis of the release 1.1 RTL
       adds besides flops and clock gates (estimate)
   * - Flops
     - 14,365
     - 14,817
     - 14,817
     - the release 1.1 RTL
   * - Clock gates
     - 36
     - 52
     - 52
     - the release 1.1 RTL
   * - Clock tree buffers, macro clock buffers included (not counted as
       inserted)
     - 509
     - 509
     - about 540
     - two buffers behind each of the 16 table gates, as release 1.0 has 72
       behind its 36 (estimate)
   * - Port buffers
     - 1,706
     - 1,706
     - 1,706
     - one for nearly every port bit, with the ports unchanged
   * - Slew, capacitance and fanout repair outside ``scan_en``
     - 1,153
     - 1,302
     - 1,180
     - release 1.0's share, 2.1% of the units' cells, for the 1,293 new
       cells, which are now placed beside their loads and not in free sites
       (estimate)
   * - ``scan_en`` tree
     - 581
     - 584
     - about 320
     - a designed tree of about 50 SE pins a leaf buffer (estimate)
   * - Setup repair on data paths
     - 202
     - 202
     - 300
     - 20 ps kept in hand at the clock and route stages, about 100 more than
       at 5 ps (estimate)
   * - Hold, functional paths
     - 20
     - 20
     - 20
     - 15 ps of hold margin at the clock and route stages, as in release 1.0
   * - Hold, shift paths
     - 71
     - 102
     - 71
     - the table's flops join the chains in clock-leaf order with the rest
   * - Hold, macro inputs
     - 2,126
     - 2,128
     - 2,126
     - fixed, because the macro clock pins keep the 45 ps lead of release 1.0
   * - Hold, ports
     - 505
     - 508
     - about 120
     - the first feedthrough stage clocked at the mean arrival, and about 20
       cells for the final ECO's 8 ps margin (estimate)
   * - Inserted by the flow in all
     - 6,364
     - 6,552
     - about 5,840
     - 
   * - Spare cells and their tie cells
     - 
     - 
     - 352
     - Spare cells of release 2.0, below
   * - Placed cells besides taps and fill
     - 62,896
     - 64,455
     - about 64,050
     - 

In the census of release 2.0 the designed ``scan_en`` tree forms a class of
its own. The census classes of release 1.0 then fall as follows: slew,
capacitance and fanout repair from 1,518 to 1,180, setup repair from 418 to
300 and hold at ports from 505 to about 120, while port buffers, functional
hold, shift hold and macro-input hold stay at release 1.0's counts.

The 2,126 hold cells at macro inputs are a fixed class. Each macro clock
buffer already moves up its tree until the macro is clocked 45 ps early at SS
(Clocks, above), which takes what clock arrival can give, and each further
picosecond of lead would come off setup into the macros. The recovery
therefore comes from two classes. Of the 505 hold cells at ports in release
1.0, 444 sit at ``ft_in`` before the first feedthrough stage, which is
clocked about 20 ps after the mean arrival that the port budgets count from,
and 51 at ``cfg_in_data`` (buffer census, run record ``r05_closure``). Release
2.0 clocks the first stage at the mean arrival, so that most ``ft_in`` bits
need no delay beyond their port buffer. The designed ``scan_en`` tree replaces
the string of 581 buffers that repair built.

As built, the census (``scripts/buffer_census.tcl``) counts the ``scan_en``
tree, the cells named ``scan_en_tree_*``, as a class of its own. It keeps the
buffers and inverters among the spare cells apart and, like the clock tree,
outside the inserted buffers. In release 1.0 the 581 cells of the ``scan_en``
string fell into slew repair (365) and setup repair by rebuffering (216), so
the table takes them out of those classes as above.

.. list-table:: Inserted buffers by class, as built (release 2.0 layout, run
   record ``r07_release_2``)
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 2.0 budget
     - Release 2.0 as built
   * - Port buffers
     - 1,706
     - 1,706
     - 1,705
   * - Slew, capacitance and fanout repair outside ``scan_en``
     - 1,153
     - 1,180
     - 1,110
   * - ``scan_en`` tree
     - 581
     - about 320
     - 355
   * - Setup repair on data paths
     - 202
     - 300
     - 300
   * - Hold, functional paths
     - 20
     - 20
     - 62
   * - Hold, shift paths
     - 71
     - 71
     - 108
   * - Hold, macro inputs
     - 2,126
     - 2,126
     - 1,945
   * - Hold, ports
     - 505
     - about 120
     - 21
   * - Inserted by the flow in all
     - 6,364
     - about 5,840
     - 5,606
   * - Clock tree buffers (not counted)
     - 509
     - about 540
     - 572
   * - Spare buffers and inverters (not counted)
     - 
     - 96
     - 108

No script of the build clocks the first feedthrough stage at the mean
arrival. Measured at the clock stage of release 1.0, that stage already sits
within 2 ps of the mean; it reads about 20 ps late only because the hold check
from a port launches at the mean register's early clock and captures at the
stage's late one under the 5% derates, and because port buffering gave every
port the fastest delay cell. An earlier clock would have taken the lead from
the skew limit and moved the hold problem to the second stage. The clock stage
(``flow/clock_finish.tcl``) instead slows the input ports whose hold is
short. Where hold from an input port reads below 30 ps at
FF (``PORT_HOLD_MARGIN``), its port buffer is replaced by the first delay cell
of ``PORT_HOLD_CELLS`` (``HB1xp67`` to ``HB4xp67``) that brings it to 30 ps,
unless setup from the port would fall below 100 ps
(``PORT_HOLD_SETUP_FLOOR``). The clock stage then keeps every buffer that
stands alone at a data port out of later repair, because in one trial the
repair after the tree removed the buffer of ``lane_rst_n3`` and sign-off's
port buffer check failed on it. In the release 2.0 layout 475 port buffers
became delay cells, 65 port paths stayed below 30 ps, and 1,734 port buffers
were kept out of repair.

Hold at ports then takes 21 cells (10 at ``ft_in``, 7 at ``scan_in``, 3 at
``cfg_out_ready`` and 1 at ``cfg_in_valid``). Trial 3 of release 2.0, built
before the port buffers changed, took 660 (590 at ``ft_in``, 61 at
``cfg_in_data`` and 7 at ``scan_in``). The delay cells keep their port buffer
names and count as port buffers. Hold at macro inputs takes 1,945 cells with
the lead unchanged at 45 ps. The total stays below both release 1.0's 6,364
and the budget. Functional and shift hold take 62 and 108 cells, well over
their budgets of 20 and 71. Of the functional ones, 39 sit between the
message registers of the mappers and the output registers of the
interleavers.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries 320 spare cells, 0.5% of the placed cells, for
metal-only changes of a few tens of cells once the base layers are made. They
stand in 32 groups of ten, each with a tie cell of its own. The mix follows
what such changes need:

* A state machine fix (a missing or wrong transition) takes a few NAND2 and
  NOR2 terms for the new condition, an AO22 to merge it into the next-state
  input, and now and then a flop for a new state bit.
* A missed enable takes a 2:1 hold multiplexer in front of each affected flop.
  The kit has no multiplexer cell, so an AO22x1 with an inverter on the select
  serves as one, or a NAND2 or NOR2 gates an existing enable.
* An inverted polarity takes one inverter, the most frequent single fix.
  Inverters also serve the multiplexer selects, so every group has two.
* A widened compare takes an XOR2 for each added bit and a NAND2 or NOR2 to
  merge it into the existing reduction, and a flop where the compared value is
  registered.
* A buffer drives a rewired net over the distance from its group, or delays a
  short new path for hold.

.. list-table:: One group of spare cells
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.117
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 0.102
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
   * - ``TIELOx1_ASAP7_75t_R``, the group's tie cell
     - 1
     - 0.044
   * - Group
     - 11
     - 1.283
   * - Block, 32 groups
     - 320 spare cells and 32 tie cells
     - 41.1

The groups stand on a grid of four columns and eight rows at about 33 um
pitch over the core (131.6 / 4 and 265.1 / 8), each 16.5 um from the core's
edges at the outside. No point of the core then lies more than 23.3 um from
a grid point, and every unit has a group within about 20 um of its cells. A
change of a few tens of cells draws on the three or four groups around the
unit. A grid point that falls on a macro moves to the nearest free rows.
The points of the west column fall just inside the lane strip, beside the
register files. Those of the east column that lie over a bank move into the
east channel, while the two at mid-height stay in the bank gap.

The floorplan stage places and fixes every group before global placement, and
the groups are kept out of repair, so that no repair sizes, moves or removes a
spare cell. Every spare cell is named ``spare_*`` (for example
``spare_07_xor0``), and the spare cells count in utilisation.

Every logic input of a group is tied low through the group's tie cell, so a
change cuts only the tie wire of the pins it uses, and every output is left
open. A flop whose clock is tied is an unclocked register to the constraint
checks, and on a chain its output would drive the next scan input. Each spare
flop is therefore clocked from the nearest leaf of the clock that serves most
registers within 20 um of its group, which is the clock of the unit it would
serve. Its data, scan input and scan enable are tied low, and it stays off the
chains. The tree builder takes it as one more sink, so it counts in that
tree's skew and insertion. The hand-off lists every spare cell with its
name, cell, place and orientation, and for a flop its clock.

As built, a group holds ten spare cells and two tie cells. An AO21x1 takes the
place of the second NOR2x1, and a TIEHIx1 joins the TIELOx1, because the NAND
inputs are tied high and all others low. Each NAND and NOR then rests at the
value that lets its other input through, and a change that rewires one input
keeps a working gate. A ``SPARE_CELL_PITCH`` of 33 um gives four columns and
nine rows of 32.9 x 29.5 um over the core, 36 groups with 360 spare cells and
72 tie cells (47.8 um2). A grid point on a macro or its halo moves to the placed
cell of its square whose farthest neighbour in the square is nearest.

The groups are added after the first global placement, each in three short
rows about its grid point, and detailed placement legalises them. The logic
and tie cells are don't-touch. The flops are not, because each is connected
before the tree is built to the net of the nearby ungated flops of its unit's
clock, and the tree builder then moves it to a leaf like any other sink. In
the release 2.0 layout 21 spare flops are on ``cclk``, four on ``lclk0``,
three each on ``lclk1`` and ``lclk2`` and five on ``lclk3``. The farthest
register of any unit (``u_front_end0``) lies 22.7 um from a spare cell,
against the targets report's limit of 25 um.

``scripts/spare_list.py`` writes the hand-off's list (``spare_cells.txt``)
from the final DEF: the count of each master, then every spare and tie cell
with its master, lower-left corner and orientation, and for each spare flop
the clock port that its tree traces back to.

Scan enable of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 ``scan_en`` reached its last SE pin 1,824 ps after its port at
SS, through a string of buffers and inverters that repair built (run record
``r05_closure``). Release 2.0 builds a tree by script after the scan stitch and
before the clock stage: a trunk from the north port, branch buffers, and leaf
buffers that each drive about 50 SE pins of one region, about 320 cells in all
(estimate). Its sinks are the SE pins of the 14,728 scan flops and the 52
clock gates. Spare flops have their SE tied and are not sinks. The tree is
kept out of repair, so that neither slew repair with the case constant
lifted nor the rebuffering of setup repair rebuilds it, and each leaf is sized
within the slew limit that sign-off checks in both modes.

Every SE pin must see the enable within 1.0 ns of the port at SS, with 5% OCV
and the extracted parasitics, as ``make scan-enable`` measures it. The
integration notes give the capture window from that measurement, as they do
for release 1.0.

As built, the tree is built after the first global placement, behind the
chains and the spare cells. It cuts its sinks into equal groups of at most 48
SE pins (``SCAN_ENABLE_LEAF_SINKS``) by repeated cuts at the median across the
longer side, and puts each leaf buffer at its group's centroid. Each level
above is built the same way, with eight buffers to a driver. From the north
port a trunk with a buffer every 100 um or less reaches the root. Every
buffer is a BUFx12f or BUFx16f. The tree is don't-touch, because timing repair
takes a net that case analysis holds constant for idle logic and would trade
its buffers for smaller cells. Leaves of 48 sinks gave 478 ps to the last pin
at placement, against 487 ps at 40 and 499 ps at 64. In the release 2.0
layout the tree reaches 14,779 SE pins (14,727 scan flops and 52 clock gates)
through 355 buffers (308 leaves, 39, 5 and 1 above them, and 2 on the trunk),
and the latest pin sees the enable 375.6 ps after the port at SS.

Scan of release 2.0
~~~~~~~~~~~~~~~~~~~

The chains keep the split of release 1.0: sixteen chains, each inside one
clock domain, two for each lane clock and eight for ``cclk``. The 452 flops
of release 1.1, the table's 384 among them, are ``cclk`` flops and join the
``cclk`` chains. They are stitched in regions and ordered by clock leaf with
the other flops, as release 1.0 does (Scan, above). Spare flops and reset
synchroniser flops stay off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Mean of the domain
   * - 0 to 7
     - ``lclk0`` to ``lclk3``, two chains each
     - 794 and 795
     - 794.5
   * - 8 to 15
     - ``cclk``
     - 1,046 or 1,047 (8,372 flops)
     - 1,046.5

The longest chain of each domain may be at most 10% over the mean of its
domain. A load takes 1,047 shifts, 10.5 us at 100 MHz.

As built, the ``cclk`` chains of the release 2.0 layout hold 8,371 flops, one
fewer than the table, and the integration notes give the length of every chain
(Release 2.0, Scan of release 2.0). The floorplan check fails a layout whose
longest chain lies more than 10% over its domain's mean (``--chain-spread
10``).

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.0 (Clocks, above). The macro clock pins
are taken off their nets before the build and hung on their trees after it,
and each macro clock buffer moves up its tree for as long as the macro stays
within the 45 ps lead of release 1.0. The sixteen table clock gates of release
1.1 are placed by global placement with their flops, and the tree builder
balances them like every other clock gate. Release 1.1 joined each of them to
a net one level above the leaves after the tree was built (run record
``r06_lane_id``), which made a table flop the latest ``cclk`` sink.

The project's own targets for release 2.0 are tighter than the specification's
limits. The targets report judges them on the routed database.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Release 1.0 (``r05_closure``)
     - Release 1.1 (``r06_lane_id``)
     - Specification's limit
   * - Skew at SS, every clock, macro lead included
     - at most 70 ps
     - 61.2 ps (``cclk``), at most 52.8 ps (lane clocks)
     - 77.0 ps (``cclk``), at most 53.1 ps (lane clocks)
     - 80 ps
   * - Insertion at SS, every clock
     - at most 300 ps
     - 265.9 ps
     - 282.4 ps
     - 350 ps
   * - Lead of the macro clock pins at SS
     - 45 ps
     - 45 ps
     - 45 ps
     - 
   * - Gray pointer buses, spread and delay at SS and FF
     - within 250 ps and 600 ps
     - at most 76.7 ps and 144.2 ps
     - at most 89.1 ps and 147.9 ps
     - 250 ps and 600 ps

As built, the release 2.0 layout meets every target of the table. At SS
``cclk`` has 276.4 ps of insertion and 67.8 ps of skew, and each lane clock at
most 168.4 ps and 48.8 ps. At FF ``cclk`` has 160.1 ps and 42.0 ps. The
integration notes give the insertion and skew of every clock and the Gray
pointer figures (Release 2.0, Clocks of release 2.0).

Margins of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

``signoff/accentor_ilv_2.toml`` sets two goals: setup slack at SS in ``func``
of at least +50 ps and hold slack at FF of at least +5 ps. Sign-off has read
hold at FF of +2.7 and +7.9 ps (run record ``r04_signoff``), +6.2 ps (run
record ``r05_closure``) and +3.6 ps (run record ``r06_lane_id``), and setup of
+63.0 ps on release 1.0 and +37.1 ps on release 1.1. Release 1.0 repairs setup
with 5 ps and hold with 15 ps in hand at the clock and route stages, and its
final ECO repairs hold only below 0 ps. The repair margins of release 2.0 are
set from the measured difference between the flow and the sign-off.

.. list-table:: Worst slack by stage of the flow (ps)
   :header-rows: 1

   * - Stage
     - Release 1.0, setup at SS
     - Release 1.0, hold at FF
     - Release 1.1, setup at SS
     - Release 1.1, hold at FF
   * - Clock stage, after repair
     - +27.7
     - +14.9
     - 
     - 
   * - Global route, after repair
     - +45.2
     - +15.0
     - 
     - 
   * - ECO placement of release 1.1, after repair, before the route
     - 
     - 
     - +59.5
     - +0.2
   * - Routed, before the final ECO
     - +56.5
     - +10.1
     - -10.0
     - +1.4
   * - Final ECO, after repair
     - +56.5 (no end below 0 ps)
     - +10.1
     - +21.8
     - +5.3
   * - Final report
     - +56.5
     - +10.1
     - +21.2
     - +4.5
   * - Sign-off
     - +63.0
     - +6.2
     - +37.1
     - +3.6

The release 1.0 figures come from the stage reports of the layout of run
record ``r05_closure``, which run record ``r06_lane_id`` rebuilt byte for
byte, and the release 1.1 figures from the lane identification stage, the
final ECO and the final report of run record ``r06_lane_id``.

Sign-off reads hold lower than the flow. To see where, the routed database of
run record ``r05_closure`` was timed again at FF with the flow's extraction and
constraints and compared with sign-off end by end. Port budgets count from the
register whose clock arrival is nearest the mean (Timing budgets, above). The
flow chose that register at the clock stage, on the parasitics of placement,
while sign-off chooses it on the routed extraction, and the two differ. Timed
from sign-off's registers, the port ends lose about as much as the internal
ones.

.. list-table:: Hold lost from the flow to sign-off at the same end, for the
   ends that the flow reads below 16 ps (run record ``r05_closure``)
   :header-rows: 1

   * - Ends
     - Count
     - Median loss (ps)
     - Largest loss (ps)
   * - Internal
     - 12
     - 0.4
     - 1.4
   * - ``ft_in`` and ``cfg_in_data``, from the flow's registers
     - 78
     - 3.4 to 3.8
     - 4.9
   * - ``ft_in`` and ``cfg_in_data``, from sign-off's registers
     - 150
     - 0.3 to 0.7
     - 1.7

The worst end at sign-off, ``cfg_in_data[17]``, read +10.9 ps in the flow
and +6.2 ps at sign-off. Release 1.1 lost 1.7 ps between its worst ends, +5.3
ps after the final ECO and +3.6 ps at sign-off.

Sign-off reads setup higher than the flow. At the worst end of release 1.0
(``u_buffer3.rd_fill[6]``) the flow's final figure was +56.5 ps and
sign-off's +63.0 ps. Release 1.1 gained 15.3 ps from its final ECO to
sign-off, and run 2 of run record ``r03_clock_route`` gained 16.0 ps. The
clock stage of release 1.0 read its worst end at +27.7 ps, 35.3 ps below
sign-off's worst.

.. list-table:: Repair margins of release 2.0
   :header-rows: 1

   * - Stage
     - Setup kept in hand
     - Hold kept in hand
     - Release 1.0
   * - Clock and global route
     - 20 ps
     - 15 ps
     - 5 ps and 15 ps
   * - Final ECO
     - 0 ps
     - 8 ps, at ends below it only
     - 0 ps and 0 ps

The final ECO of release 2.0 first reads the constraints again on its
extracted parasitics, so that the port budgets count from the registers that
sign-off would choose. It then repairs hold at every end that it reads below
8 ps at FF, and leaves the others as routed. An end that the repair leaves
short gets a delay cell at its pin, as in release 1.0. The 8 ps are the goal of
5 ps, the largest measured loss of 1.7 ps, and 1.3 ps towards a top that times
the block flat. A flat top reads hold at the block's input ports 4 to 6 ps
lower than the block alone (estimate), because the 5% early and late derates
then apply to the 40 to 60 ps of clock path at FF that the top's register and
the block's port register no longer share. Internal ends do not see this,
since both registers of an internal path share the clock path down to the
block's pin. The block keeps 1.3 ps of it at the worst end and about 2.5 ps
at a typical one. The rest, about 3 to 5 ps, is left to the top, and the
integration notes of release 2.0 state it. Without the constraints read again,
the port ends would need a margin of about 10 ps. On the release 1.0 layout,
timed from sign-off's registers, 8 ends read below 8 ps, all of them at ports
(14 below 9 ps and 26 below 10 ps), so the budget allows about 20 hold cells
for this margin.

Setup repair keeps 20 ps in hand at the clock and route stages. On release 1.0
the clock stage's worst end read 35.3 ps below sign-off's worst, so 20 ps
there points to about 55 ps at sign-off, 5 ps above the goal, which allows
for a gain smaller than the one measured once. The repair of release 1.0 at
5 ps already lifted its worst end to +27.7 ps, mostly by sizing, so the
extra cost is the ends between 5 and 20 ps that sizing alone leaves, about
100 buffers (estimate). The hold margin of these stages stays at
15 ps, which left every internal end of release 1.0 at +14.1 ps or more at
sign-off, so the final ECO's hold margin acts mostly at ports. The final ECO
keeps no setup margin. A final figure below about +44 ps at SS, 6.5 ps under
the goal, marks a layout that is likely to miss the goal at sign-off.

As built, the clock and route stages keep the margins of release 1.0, 5 ps
for setup (``SETUP_SLACK_MARGIN``) and 15 ps for hold, and the final repair
brings setup to the goal. The first trial of release 2.0 kept 20 ps of setup
in hand at the clock stage. The repair there inserted 1,518 setup buffers,
against 390 in release 1.0, and the finished layout read +79.7 ps at SS, far
more than the goal needs. The final repair (``flow/eco.tcl``) first reads the
constraints again on the routed parasitics (``ECO_SOURCE_CONSTRAINTS``), so
that the port budgets count from the registers that sign-off would choose. It
then repairs setup to 55 ps (``ECO_SETUP_MARGIN``), the goal with 5 ps in
hand, and hold to 8 ps at every end that reads below 8 ps at FF
(``REL2_HOLD_MARGIN`` in the Makefile), and leaves the other ends as routed.

.. list-table:: Repair margins of release 2.0, as built
   :header-rows: 1

   * - Stage
     - Setup kept in hand
     - Hold kept in hand
   * - Clock and global route
     - 5 ps
     - 15 ps
   * - Final repair
     - 55 ps
     - 8 ps, at ends below it only

In the release 2.0 layout the final repair lifted setup at SS from +50.4 ps
to +56.2 ps. Hold at FF read +13.5 ps before and after, so no end was padded,
and 12 nets were routed again. The final report then reads setup of +55.7 ps
and hold of +13.5 ps. Run record ``r07_release_2`` gives the sign-off of this
layout and the gain from the flow to sign-off.

Release 2.1
-----------

Release 2.1 adds the ``REVISION`` register (Accentor-ILV specification,
Release 2.1) as a metal-only change of the routed release 2.0 database. The
die, rows, pins, grid and every placed cell stay as release 2.0 built them.
The change connects spare cells with new wires on M2 to M4, through V1 to V3,
with the via landings on M1, and leaves M5 to M9 and V4 to V8 as they are.
The [frozen] table of ``signoff/accentor_ilv_2_1.toml`` compares the base
layers, ports, pins and outline with the final release 2.0 DEF and lists the
layers that the change leaves alone. The grid's shapes on M1 to M4 and V1 to V3
are left to the sign-off's grid and drop checks.

The three budget sections below were written before the change was made. The
first layout of the budget cost up to 140 ps of setup slack, and the change was
rebuilt as Release 2.1 as built describes.

Spare cells of release 2.1, budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode of address 0x0E, its qualification by the waiting read response
and the terms of bits 0 and 9 take nine spare gates from groups 18, 14 and 19,
which stand in the gap between the upper and lower banks beside the
configuration unit (18 at 83.5, 132.8 um among the ``request_word`` flops, 14
at 82.9, 103.7 um and 19 at 115.9, 133.1 um). Group 18 has one NOR2, and the
decode needs three, so the two other NOR2 come from the nearest groups.
``eco/revision_spares.txt`` lists every connection.

.. list-table:: Spare gates of the change
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
   * - ``spare_18_nand_0`` (NAND2)
     - ``revision_address_76``
     - ``request_word[7]`` and ``[6]``, each from its flop's QN
   * - ``spare_18_nand_1`` (NAND2)
     - ``revision_address_54``
     - ``request_word[5]`` and ``[4]``
   * - ``spare_18_nor`` (NOR2)
     - ``revision_address_high``, bits 7:4 all 0
     - the two NAND2 outputs
   * - ``spare_19_nor`` (NOR2)
     - ``revision_address_32``, bits 3:2 both 1
     - ``request_word[3]`` and ``[2]``
   * - ``spare_18_ao22`` (AO22 as AND2)
     - ``revision_address_72``, bits 7:2 equal 000011
     - the two terms above; B1 and B2 stay on the group's tie low
   * - ``spare_14_nand_0`` (NAND2)
     - ``revision_held_or_0``
     - ``request_word[0]`` and the complement of ``response_pending``
       (``net19167``, the output of ``load_slew19167``)
   * - ``spare_14_nor`` (NOR2)
     - ``revision_address_10``, bits 1:0 equal 10 and no response waiting
     - ``request_word[1]`` and ``revision_held_or_0``
   * - ``spare_18_ao21`` (AO21)
     - ``revision_response_0``, the new data input of ``response_data[0]``
     - the two terms and the old data input (``_050051_``)
   * - ``spare_14_ao21`` (AO21)
     - ``revision_response_9``, the new data input of ``response_data[9]``
     - the two terms and the old data input (``_042322_``)

Each ``request_word`` flop drives QN, the complement of its bit, so the
decode is written on the complements. No tie cell changes its connections
other than losing the inputs that the change takes.

.. list-table:: Spare cells left in the groups of the change
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - 18
     - NAND2 x 2, NOR2, AO22, AO21
     - INV x 2, BUF, XOR2, flop, both ties
   * - 14
     - NAND2, NOR2, AO21
     - NAND2, INV x 2, BUF, AO22, XOR2, flop, both ties
   * - 19
     - NOR2
     - NAND2 x 2, INV x 2, BUF, AO22, AO21, XOR2, flop, both ties

The other 33 groups keep all of their cells, so 351 of the 360 spare gates
and flops stay free.

Nets of release 2.1, budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wire is estimated as the half perimeter of each net's pins in the release 2.0
database. A tap adds the new pin to an existing net, which keeps its wires and
gains a branch.

.. list-table:: New and tapped nets, estimated wire
   :header-rows: 1

   * - Net
     - Kind
     - Wire (um)
   * - ``revision_address_76``, ``_54``, ``_high``
     - new, within group 18
     - 0.9, 1.4, 1.9
   * - ``revision_address_32``
     - new, group 19 to group 18
     - 34.3
   * - ``revision_address_72``
     - new, group 18 to both AO21
     - 30.8
   * - ``revision_held_or_0``
     - new, within group 14
     - 0.3
   * - ``revision_address_10``
     - new, group 14 to both AO21
     - 29.8
   * - ``revision_response_0``, ``revision_response_9``
     - new, AO21 to the flop's D
     - 8.0, 23.8
   * - ``request_word[7:4]``
     - tap, to group 18
     - 3.0 to 6.5 each
   * - ``request_word[3:2]``
     - tap, to group 19
     - 28.5, 28.9
   * - ``request_word[1:0]``
     - tap, to group 14
     - 32.0, 31.2
   * - ``net19167`` (complement of ``response_pending``)
     - tap, to group 14
     - about 30
   * - old data inputs of ``response_data[0]`` and ``[9]``
     - cut at the flop, tap to the AO21
     - 8.3, 23.2

The total is about 300 um of new wire, beside release 2.0's 516,272 um.

Timing of release 2.1, budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack of release 2.0 comes from its routed database at SS with
``constraints/func.sdc``. A new path runs from a ``request_word`` or
``response_pending`` flop through at most four gates and up to 60 um of wire
to ``response_data[0]`` or ``[9]``. At SS each gate takes about 20 to 35 ps
and the wire about 10 ps, so such a path arrives about 150 ps after the clock
edge and has about +600 ps of setup slack. Its shortest form, three gates and
a few microns, keeps hold at FF above +50 ps.

.. list-table:: Slack of the paths that the change touches, SS, ``func``
   :header-rows: 1

   * - Paths
     - Release 2.0 setup slack (ps)
     - Estimated cost (ps)
   * - Through ``request_word[7:4]``
     - +100.3 to +122.8
     - about 3 (one input, under 7 um)
   * - Through ``request_word[3:0]``
     - +104.8 to +121.3
     - about 10 (one input, about 30 um)
   * - Through ``net19167``
     - +334.6
     - about 5
   * - Into ``response_data[0]`` and ``[9]``
     - +120.1, +116.8
     - about 25 and 35 (the AO21 and the detour to its group)
   * - New paths
     - 
     - about +600 after the change

Every touched path keeps over +70 ps of setup slack by this estimate, 20 ps
above the goal of +50 ps, so no tap gets a spare buffer to isolate it. The
change's own stage reports the timing of the new and the tapped paths on the
routed result before sign-off.

Release 2.1 as built
~~~~~~~~~~~~~~~~~~~~

The budget's estimate of the new paths was wrong by a factor of three. Each
``request_word`` flop is an ``SDFHx1`` that drives its QN with about 130 ps
at SS into 6 to 10 fF, and each spare gate is a x1 cell whose 30 um branch
costs 60 to 100 ps. The first layout of the budget, with three long taps on
the flop outputs and both terms joined at the D pins, read -23.9 ps at
``response_data[9]`` and +21.7 ps at ``response_data[0]`` in the flow's own
report, and the router moved the wires of six other nets to make way, some
on M5 and M6. The change as built differs from the budget in three ways:

* The terms join the register value ahead of the hold multiplexer, on the
  product term of each bit's read path that has the most slack: input C of
  ``_091956_`` (AND4, +252 ps in release 2.0) for bit 0 and input B of
  ``_084318_`` (AND3, +137 ps) for bit 9. The multiplexer holds a waiting
  response by itself, so the decode needs no ``response_pending`` term, and
  a held response cannot change.
* The decode takes the register read's own address terms (``_073411_`` for
  ``request_word[7:4]`` == 0 and ``_072925_`` for ``request_word[0]``) and
  the QN of ``request_word[3:1]``, all within 7 um of group 18 and all on M1
  to M3, so that no branch reaches a wire above M4.
* The changed nets are routed in a session of their own from the edited DEF,
  with every other net turned into a special net whose wires are fixed
  shapes, and their routes replace theirs in the edited layout. No other
  net's wiring changes.

.. list-table:: Spare gates of release 2.1 as built
   :header-rows: 1

   * - Cell
     - Function
   * - ``spare_18_inv_0``, ``spare_18_inv_1``
     - ``request_word[3]``, ``request_word[2]`` from their flops' QN
   * - ``spare_18_nand_0``
     - ``revision_address_32_n``, not both bits 3 and 2
   * - ``spare_18_xor`` (B on the group's tie high)
     - ``revision_address_32``, bits 3 and 2 both 1
   * - ``spare_18_nor``
     - ``revision_address_10``, bit 1 set and bit 0 clear
   * - ``spare_18_ao21`` (B on the tie low)
     - ``revision_address_74_10``, bits 7:4 clear and the term above
   * - ``spare_18_nand_1``
     - ``revision_read_n``, the complement of an address of 0x0E
   * - ``spare_18_ao22`` (B1, B2 on the tie low)
     - ``revision_value_0``, the product term of bit 0 and ``revision_read_n``
   * - ``spare_17_ao21`` (B on the tie low)
     - ``revision_value_9``, the product term of bit 9 and ``revision_read_n``

The change takes nine gates, eight from group 18 and one from group 17 (51.1,
133.7 um, beside ``_084318_``), and moves one input of group 18's XOR from its
tie low to its tie high. Group 18 keeps its buffer and flop, and group 17 all
but its AO21. ``eco/revision_spares.txt`` lists every connection, and the
hand-off's spare list marks the cells taken.


Release 3.0
-----------

Release 3.0 is a full build of the release 2.1 function with gated memory and
register clocks (Accentor-ILV specification, Release 3.0). It takes release
2.0's die (133.758 by 267.516 um, given to the floorplan as its width), pins,
pin order, macro places and spare grid, so that the top takes it unchanged.
The [frozen] table of ``signoff/accentor_ilv_3.toml`` compares the ports,
pins, pin order and outline with the final release 2.0 DEF. The flow variant
is ``flow/config_3.mk`` and the build folder ``build/rel3/``.

The two sections below were written before the change was made.

Clocks of release 3.0, budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory gate stands beside its macro and drives the clock pin through a
leaf buffer, because the smallest gate gives about 330 ps of transition into a
25 fF macro clock pin at SS. The kit's limit for a macro clock pin is 60 ps at
typical, and a BUFx4 beside the pin gives about 40 ps. The macro pins keep
release 2.0's lead of up to 45 ps at SS over the latest register of their
clock. That lead holds about two thirds of the 1,616 timed macro inputs, so
losing it would add hold cells. The clock stage therefore finds the macro pins
behind a gate, holds the gate's clock input off the tree as it holds a free
macro pin, and joins it to the tree with a buffer that moves up the tree as far
as the lead needs (``MACRO_CLOCK_GATES`` in the flow variant; the default keeps
releases 1.0 and 2.0 as they are). The gate and its leaf buffer add about 50 ps
at SS, so the gate's clock input is taken one or two levels higher than a
free macro pin's, and the gate's buffer stands beside the driver of the net it
taps, so that its wire to the gate does not load the tree's upper levels.

A gate's enable then has about 100 ps less setup than the register behind a
free pin. In release 2.1 the banks' ``ce_in`` come from registers with at least
508 ps of setup slack at SS and the read ports' ``ren_in`` from the read
control with at least 234 ps, so every gate enable keeps more than 100 ps. The
macro-input hold cells stay at or below release 2.0's 1,945.

The trees keep the project's 70 ps skew and 300 ps insertion. The SDC views
count every port budget from each clock's mean register arrival, so each
clock's mean arrival stays within 5 ps of release 2.0's. The new placement
gives each tree a shape of its own, so the clock stage sizes leaf buffers to
hold each tree's mean, measured from its root buffer's output, to release
2.0's (``CLOCK_MEAN_ARRIVALS``). The targets report lists each gated pin's
lead and transition, and each clock's mean arrival beside release 2.0's.

Power of release 3.0, budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 draws 131.53 mW in the steady window of the workload (estimate,
``make power-budget``). The four elastic buffers draw about 15.2 mW each, almost
all in their register files, the two interleavers about 14.3 mW each, the
clock trees 8.2 mW and each lane front end 3.5 mW. The clock network draws
25.4 mW: tree buffers 2.8 mW, register clock pin load 3.3 mW, wire 1.3 mW and
the flops' own clock pins 17.1 mW. The 20 macro clock pins add 59.5 mW of view
power, so 64.6% of the block's power moves with clock edges.

Inserted cells draw little: the 1,945 macro-input hold cells 0.61 mW, the
setup and design repair buffers 3.5 mW, and the 1,705 port buffers 1.4 mW. The
levers and the goal are given in the Accentor-ILV specification, Budget of
release 3.0.

Release 3.0 as built
~~~~~~~~~~~~~~~~~~~~

The memory gates stand beside their macros as budgeted, each driving its pin
through a BUFx4 (42.0 to 43.3 ps of transition at TT). Three things were
found on the way, in the trials that run record ``r09_power`` lists.

First, a gate's clock buffer placed beside the gate hung a wire of up to
120 um on the tree's upper nets, and every ``cclk`` sink came 33 ps later.
Each such buffer now stands beside the driver of the net that it taps and
drives the long wire itself. A level of the tree moves a gated pin by about
40 ps, more than the room its lead has, so the buffer is also made smaller
where that keeps the pin late enough (BUFx2 to BUFx12f). The gated path has
more stages than a register's, so its early and late arrivals at SS lie
about 44 ps apart against 28 ps, and the route adds 8 to 25 ps to the lead
that placement estimates give. The clock stage therefore takes each pin to a
lead of 25 to 35 ps, and the final repair sizes each gate's buffer again on
the routed parasitics until the pin lies within 56 ps of the clock's
registers, with early arrivals taken as 0.95/1.05 of the late ones. The pins
then lead by 35.2 to 52.2 ps at SS, and ``cclk`` has 68.2 ps of skew and
275.2 ps of insertion.

Second, clock gates in the lane clocks made the tree builder add a level
under every lane tree, so the lane clocks keep their registers' hold
multiplexers (Accentor-ILV specification, Release 3.0 as built).

Third, each tree's shape follows its placement. The clock stage takes each
clock's mean register arrival at SS with a strong driving cell on its port,
which reads within 4 ps of the views' undriven mean, and trims it to release
2.0's figure on its own clock-stage database (``CLOCK_MEAN_ARRIVALS``): the
root buffer at the centre of its loads, a copy of a repeater below the root
that takes half of its loads, and buffer sizes, each change kept only where it
brings the mean nearer. The ``lclk2`` tree has 59 leaves against release
2.0's 39, because the placement spread lane 2's registers further, and the
trim brings it from 31.8 ps to 9.2 ps over at placement estimates, and 6.3 ps
over release 2.0's at SS on the routed database. That miss stands open in
``signoff/pending``. The other four clocks lie within 2.4 ps.

.. list-table:: Mean register clock arrival as the views take it (ps)
   :header-rows: 1

   * - Clock
     - Release 2.0, SS
     - Release 3.0, SS
     - Release 2.0, FF
     - Release 3.0, FF
   * - ``cclk``
     - 199.0
     - 201.4
     - 120.0
     - 121.1
   * - ``lclk0``
     - 94.0
     - 94.7
     - 57.4
     - 58.1
   * - ``lclk1``
     - 92.5
     - 91.8
     - 56.3
     - 55.7
   * - ``lclk2``
     - 95.5
     - 101.8
     - 58.2
     - 61.4
   * - ``lclk3``
     - 96.1
     - 94.2
     - 58.7
     - 57.6

The scan inputs were buffered before the chains took them, so a first flop
near its pin got no buffer and the sign-off found ``scan_in[4]`` meeting logic
directly. Each scan input now gets a buffer of its own when the chains are
stitched (``SCAN_IN_BUFFERS``). The final repair recovers power on paths with
setup slack beyond its 55 ps margin (``ECO_RECOVER_POWER``), which saved
0.9 mW in the window at a cost of 2 ps of hold at FF. The census counts
1,574 macro-input hold cells against release 2.0's 1,945, and 5,217 inserted
buffers against 5,606.
