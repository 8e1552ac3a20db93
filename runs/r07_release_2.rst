Release 2.0: the release 1.1 function as a full build
=====================================================

Release 2.0 builds the function of release 1.1, the RTL of ``rtl/`` with
``eco/lane_id_rtl.patch`` applied, through the whole flow instead of as an ECO
on the release 1.0 database (Accentor-ILV floorplan and clocking, Release
2.0). It runs as a flow variant under ``build/rel2`` with the settings of
``flow/config_2.mk``, and ``signoff/accentor_ilv_2.toml`` signs it off. The
figures below come from trial 5, the layout of commit c6e59cd, built in a
working checkout at the pinned eight threads, and from one whole run of the
sign-off command with ``--record`` on it. Trial 4, the layout of commit
0e06f4b, failed its sign-off at the port buffer check, as described below. The
clean run from a fresh clone of commit 1385031 repeated the layout of trial 5
byte for byte and signed off all three releases (Verdicts of the clean run). Trial 5 rebuilt the layout from the clock stage on the
placement of trial 4, since no script or setting of the earlier stages changed
between the two commits. The verdict lines of the clean run go in the section
Verdicts of the clean run. The release 1.0 and 1.1 figures are those of the
clean build of commit 60f71cc (run record ``r06_lane_id``).

.. image:: r07_release_2.png
   :width: 300

.. image:: r07_release_2_place.png
   :width: 225

The routed block of trial 5 is on the left and the placed block on the right
(``make rel2-place``, the same placement for trials 4 and 5). The register
files stand in the west column and the four banks in the east column, two
north and two south of the gap at mid-height. The outline, the macros and the
pins keep the plan of release 1.0.

What release 2.0 changes
------------------------

The outline is sized again for 53% utilisation with the larger netlist. The
floorplan script counted 9,502.5 um2 of synthesised cells and 48 um2 of spare
cells and gave a die of 133.758 x 267.516 um (35,782 um2), inside the
specification's 35,900 um2. The routed block reads 53.0%, where the release 1.1
ECO, built into the release 1.0 outline, read 53.9%. The margins that the ECO
had used up come back: setup at SS rises from +37.1 ps to +55.7 ps at
sign-off, hold at FF from +3.6 ps to +12.9 ps, and ``cclk`` skew at SS falls
from 77.0 ps to 67.8 ps.

The flow inserts 5,606 buffers, against 6,364 in release 1.0 and 6,552 in
release 1.1. Most of the recovery comes from three classes. The ``scan_en``
tree takes 355 buffers in place of the 581 that repair strung together in
release 1.0.
Hold at ports takes 21 cells against 505, and hold at macro inputs 1,945
against 2,126.

The block carries 36 groups of spare cells on a 33 um grid for later
metal-only changes, 432 cells with their tie cells. Each spare flop is clocked
from the clock of the unit that it serves, and the tree builder takes it as
one more sink. No register of any unit lies more than 22.7 um from a spare
cell.

``scan_en`` reaches its 14,779 SE pins through a scripted tree of BUFx12f and
BUFx16f buffers in six levels, leaves of at most 48 sinks, built after the
scan stitch and kept out of repair. The last pin sees the enable 375.6 ps
after the port at SS, against 1,824.1 ps in release 1.0.

The sixteen table clock gates of release 1.1 are placed by global placement
with their flops, and the tree builder balances them like every other gate.
The release 1.1 ECO had hung each gate on a net one level above the leaves,
which made a table flop the latest ``cclk`` sink at 282.4 ps. The latest
``cclk`` pin is again a register file's read clock, as in release 1.0, and
the insertion delay at SS is 276.4 ps.

At the clock stage an input port buffer whose hold slack at FF is below 30 ps
becomes a slower delay cell (``HB1xp67`` to ``HB4xp67``), as long as setup
from its port stays above 100 ps. The stage made 475 port buffers delay cells
and left 65 port paths below the 30 ps. After the route 21 hold cells remain
at ports: 10 at ``ft_in``, 7 at ``scan_in`` and 4 at the configuration port.
In release 1.0, 444 of the 505 sat at ``ft_in``. The first feedthrough
stage is clocked within 2 ps of the mean arrival that the port budgets count
from, but the hold check from a port launches at the mean register's early
clock and captures at the stage's late one, about 20 ps later under the 5%
derates, and port buffering had given every port the fastest delay cell. The same step now keeps every buffer that stands alone at
a data port out of later repair (1,734 of them), since a repair after the
tree removed the buffer of ``lane_rst_n3`` in trial 4.

The final repair (``flow/eco.tcl``) reads the constraints again on the routed
parasitics, so that the port budgets count from the registers that sign-off
chooses. Setup at SS then read +50.4 ps and hold at FF +13.5 ps, where the
final report of the route had read +52.1 ps and +12.0 ps. The clock and route
stages keep release 1.0's margins (5 ps for setup, 15 ps for hold), and the
final repair brings setup up to 55 ps on the routed database. It resized two
cells, padded no hold end and routed 12 nets again:

.. code-block:: text

   eco: before, setup 50.4 ps at slow, hold 13.5 ps at fast
   eco: 0 hold ends below 0 ps at fast
   eco: 0 delay cells at ends that the repair left short
   eco: after repair, setup 56.2 ps at slow, hold 13.5 ps at fast
   eco: 12 nets open again

Outline and cells
-----------------

Release 2.0 figures come from the floorplan stage's log, the targets report
(``build/rel2/targets/targets.txt``), the routed DEF and the sign-off report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Die
     - 132.516 x 265.032 um (35,121 um2)
     - 132.516 x 265.032 um (35,121 um2)
     - 133.758 x 267.516 um (35,782 um2)
   * - Core
     - 130.356 x 262.710 um
     - 130.356 x 262.710 um
     - 131.598 x 265.140 um
   * - Utilisation (cells, taps and macros over the core)
     - 53.0%
     - 53.9%
     - 53.0%
   * - Placed cells besides taps and fill
     - 62,896
     - 64,455
     - 63,886
   * - Cell area (sign-off)
     - 9,867 um2
     - 10,172 um2
     - 10,215 um2
   * - SLVT share
     - 0.9% (553 cells)
     - 1.3% (832)
     - 3.4% (2,193)

.. list-table:: Cells by class (census, targets report and routed DEF)
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Logic, tie cells and scan output buffers
     - 41,622
     - 42,525
     - 42,407
   * - Flops
     - 14,365
     - 14,817
     - 14,817
   * - Clock gates
     - 36
     - 52
     - 52
   * - Clock tree buffers, macro clock buffers included (not counted as
       inserted)
     - 509
     - 509
     - 572
   * - Port buffers
     - 1,706
     - 1,706
     - 1,705, 475 of them delay cells
   * - Slew, capacitance and fanout repair outside ``scan_en``
     - 1,153
     - 1,302
     - 1,110
   * - ``scan_en`` string (1.0, 1.1) or tree (2.0)
     - 581
     - 584
     - 355
   * - Setup repair on data paths
     - 202
     - 202
     - 300
   * - Hold, functional paths
     - 20
     - 20
     - 62
   * - Hold, shift paths
     - 71
     - 102
     - 108
   * - Hold, macro inputs
     - 2,126
     - 2,128
     - 1,945
   * - Hold, ports
     - 505
     - 508
     - 21
   * - Inserted by the flow in all
     - 6,364
     - 6,552
     - 5,606
   * - Spare cells and their tie cells (108 buffers and inverters among them)
     - 
     - 
     - 432
   * - Placed cells besides taps and fill
     - 62,896
     - 64,455
     - 63,886

The release 1.0 and 1.1 rows split the ``scan_en`` string out of slew and
setup repair as the floorplan manual does (Cells and inserted buffers of
release 2.0), and the release 1.1 column is the one given there. The release
2.0 census (``build/rel2/census/census.txt``) counts the tree as a class of its
own and keeps the spare buffers and inverters apart. Its logic row is the rest
of the placed cells. The buffer at ``lane_rst_n3`` is a slew buffer that
placement put in place of the port's own (``load_slew19009``). The census
sorts buffers by name, so it counts that one as slew repair and finds 1,705
port buffers. Hold at functional paths
rose from 20 to 62 cells against a budget of 20, and the SLVT share from 1.3%
to 3.4%, within the specification's 28%.

Setup and hold
--------------

Worst slack over all clocks in ps, setup at SS and hold at FF. The release 2.0
flow figures come from the stage logs (``4_1_cts.log``, ``5_1_grt.log``,
``6_report.log`` and ``7_eco.log``), the release 1.0 and 1.1 figures from the
floorplan manual (Margins of release 2.0).

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 setup
     - 1.0 hold
     - 1.1 setup
     - 1.1 hold
     - 2.0 setup
     - 2.0 hold
   * - Clock stage, after repair
     - +27.7
     - +14.9
     - 
     - 
     - +35.0
     - +15.0
   * - Global route, after repair
     - +45.2
     - +15.0
     - 
     - 
     - +42.9
     - +15.2
   * - ECO placement of release 1.1, after repair
     - 
     - 
     - +59.5
     - +0.2
     - 
     - 
   * - Routed, before the final repair
     - +56.5
     - +10.1
     - -10.0
     - +1.4
     - +52.1
     - +12.0
   * - Final repair, constraints read again, before repair
     - 
     - 
     - 
     - 
     - +50.4
     - +13.5
   * - Final repair, after repair
     - +56.5
     - +10.1
     - +21.8
     - +5.3
     - +56.2
     - +13.5
   * - Final report
     - +56.5
     - +10.1
     - +21.2
     - +4.5
     - +55.7
     - +13.5
   * - Sign-off, functional mode
     - +63.0
     - +6.2
     - +37.1
     - +3.6
     - +55.7
     - +12.9
   * - Sign-off, shift mode
     - +93.0
     - +6.2
     - +91.8
     - +3.6
     - +131.5
     - +12.9

The goals of ``signoff/accentor_ilv_2.toml`` are at least +50 ps of setup at SS
and +5 ps of hold at FF. Sign-off read the same setup as the final report,
where release 1.0 gained 6.5 ps and release 1.1 15.9 ps, and 0.6 ps less hold.
The worst setup end is the same port path in both. The setup repair of the
clock stage resized 8,828 cells, removed 136 buffers and inserted 278. The
hold repair inserted 1,471 cells at the clock stage and 665 after the global
route.

Worst paths
-----------

From the sign-off timing reports of the functional mode, setup at SS
(``timing/func/SS/setup.rpt``) and hold at FF (``timing/func/FF/hold.rpt``).

.. list-table::
   :header-rows: 1

   * - Release, check
     - Start point
     - End point
     - Slack
     - Limited by
   * - 1.0, setup
     - ``u_buffer3.gen_write_sync[5].u_sync.stage[2]``
     - ``u_buffer3.rd_fill[6]``
     - +63.0 ps
     - The flop and twenty gates of the Gray decode and the fill
       subtraction, 751.8 ps from the clock pin
   * - 1.0, hold
     - ``cfg_in_data[17]``
     - ``u_config.request_word[17]``
     - +6.2 ps
     - A zero early budget from the register nearest the mean arrival
       (123.8 ps) against a capture flop clocked at 143.8 ps, with the port
       buffer and one hold cell (30.1 ps)
   * - 1.1, setup
     - ``u_deskew.lookup_entry[1]``
     - ``u_config.response_data[21]``
     - +37.1 ps
     - The flop and eleven gates of the table read (703.2 ps), slowed by the
       load of long wires, and 42.1 ps of clock skew
   * - 1.1, hold
     - ``u_buffer1.read_register[27]``
     - ``u_config.gen_table[10].unique_marker[22]``, scan input
     - +3.6 ps
     - 28.3 ps of clock skew against a path of one flop
   * - 2.0, setup
     - ``cfg_out_ready``
     - ``u_config.cfg_out_valid``
     - +55.7 ps
     - The configuration stream's 485 ps input budget, counted from the
       register nearest the mean arrival (256.4 ps), against a capture flop
       clocked at 217.9 ps. Inside, a hold cell (32.1 ps), the port's delay
       cell (25.1 ps) and the ready decode, two gates of 33 loads each
       (108.4 ps)
   * - 2.0, hold
     - ``u_interleaver1.g_path[1].g_single.spill_held[23]``
     - ``u_interleaver1.g_path[1].current_row[162]``, scan input
     - +12.9 ps
     - 21.2 ps of clock skew between two gated branches, less 10.6 ps of
       common path, against a path of one flop (40.0 ps)

The setup path of release 2.0 is a port path. The budget of ``cfg_out_ready``
leaves 396.5 ps of the 881.5 ps cycle after the port. The capture flop is
clocked 38.5 ps before the register that the budget counts from, and 26 ps of
uncertainty and 19.8 ps of setup time leave 312.2 ps, of which the path takes
256.5 ps. ``cfg_out_ready`` passes its delay cell, an inverter and an
``OR2x2``, then the ``OA21x2`` and the ``INVx4`` behind it, which each drive 33
loads (69.7 and 38.7 ps), and an ``AO32x1`` and a hold cell before
``u_config.cfg_out_valid``. The hold cell serves the hold check of the same
path at FF, where the port's early budget is 0 ps. The next three ends are
bits of ``u_config.cfg_out_data``, also from ``cfg_out_ready``, at +66.1 to
+75.8 ps. The final repair had stopped at the same end. The table read that
limited release 1.1 is not among the worst five ``cclk`` paths.

.. code-block:: text

   Startpoint: cfg_out_ready (input port clocked by cclk)
   Endpoint: u_config.cfg_out_valid$_DFFE_PP_
                       0.0319    0.0013    0.2564 ^ u_config.gen_table[14].unique_marker[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.4850    0.7414 v input external delay
        1    0.6270    0.0138    0.0251    0.7837 v input34/Y (HB1xp67_ASAP7_75t_SL)
       33   20.5368    0.1125    0.0697    0.8856 ^ _092106_/Y (OA21x2_ASAP7_75t_SL)
       33   19.6301    0.0685    0.0387    0.9244 v _092107_/Y (INVx4_ASAP7_75t_SL)
        1    0.5447    0.0154    0.0322    0.9978 v hold22087/Y (HB1xp67_ASAP7_75t_R)
                                           0.9979   data arrival time
                       0.0268    0.0007    1.0994 ^ u_config.cfg_out_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0557   slack (MET)

The hold path is a scan link inside the interleaver. ``spill_held[23]`` drives
the scan input of ``current_row[162]`` with no cell between, so the data delay
is the flop's own 39.7 ps and 0.3 ps of wire. The launch flop is clocked
through the path's spill gate at 126.5 ps, and the capture flop through the
current-row gate and two buffers at 147.7 ps. Both hang below
``clkbuf_leaf_1_cclk``. Against the 40.0 ps stand 21.2 ps of skew, less
10.6 ps of common path, plus 10 ps of uncertainty and 6.5 ps of hold time,
which leaves 12.9 ps. The next end, at +13.5 ps, is the feedthrough's first
stage ``u_feedthrough.east_stage[2]`` on a scan link from the interleaver.

Clocks
------

Insertion delay and skew in ps, with the 5% derates and the extracted
parasitics, from the targets report of each database. The project's own limits
for release 2.0 are 300 ps and 70 ps at SS, within the specification's 350 ps
and 80 ps.

.. list-table:: At SS
   :header-rows: 1

   * - Clock
     - Insertion 1.0
     - Insertion 1.1
     - Insertion 2.0
     - Skew 1.0
     - Skew 1.1
     - Skew 2.0
   * - ``cclk``
     - 265.9
     - 282.4
     - 276.4
     - 61.2
     - 77.0
     - 67.8
   * - ``lclk0``
     - 156.7
     - 156.7
     - 162.4
     - 51.0
     - 51.0
     - 31.2
   * - ``lclk1``
     - 168.5
     - 169.3
     - 150.4
     - 52.8
     - 53.1
     - 30.7
   * - ``lclk2``
     - 160.4
     - 160.4
     - 155.9
     - 31.5
     - 31.5
     - 48.8
   * - ``lclk3``
     - 196.3
     - 196.3
     - 168.4
     - 39.6
     - 39.6
     - 36.3

.. list-table:: At FF
   :header-rows: 1

   * - Clock
     - Insertion 1.0
     - Insertion 1.1
     - Insertion 2.0
     - Skew 1.0
     - Skew 1.1
     - Skew 2.0
   * - ``cclk``
     - 152.5
     - 163.1
     - 160.1
     - 36.0
     - 45.4
     - 42.0
   * - ``lclk0``
     - 87.1
     - 87.1
     - 87.0
     - 30.8
     - 30.8
     - 16.2
   * - ``lclk1``
     - 94.0
     - 94.5
     - 83.1
     - 31.8
     - 32.0
     - 17.9
   * - ``lclk2``
     - 86.5
     - 86.5
     - 86.7
     - 16.9
     - 16.9
     - 29.5
   * - ``lclk3``
     - 105.1
     - 105.1
     - 90.7
     - 23.5
     - 23.5
     - 19.6

The ``cclk`` tree of release 2.0 has 8,454 sinks and 12 macro clock pins, 21
of the sinks spare flops. The latest pin at SS is the read clock of
``u_buffer3.u_sram_lo`` at 276.4 ps and the earliest
``u_feedthrough.west_stage[177]`` at 208.6 ps. The clock stage had put that
read clock at 260.0 ps, 21.0 ps before the latest register. The lane clocks
carry 1,605, 1,604, 1,604 and 1,606 sinks, the spare flops of their units
included. The ``lclk2`` skew of 48.8 ps runs from a front end flop at 155.9 ps
down to the write clock of ``u_buffer2.u_sram_lo`` at 107.1 ps, whose buffer
the clock stage hung on the root net of ``lclk2``.

Gray pointer buses
------------------

Spread and delay in ps from the Gray tables that the targets report writes
(release 2.0: ``build/rel2/targets/gray_pointers.rst``). The bounds are 250 ps
of spread and 600 ps of delay, and every bus meets them at both corners in all
three releases.

.. list-table:: At SS
   :header-rows: 1

   * - Bus
     - Spread 1.0
     - Spread 1.1
     - Spread 2.0
     - Delay 1.0
     - Delay 1.1
     - Delay 2.0
   * - Write pointer 0
     - 65.3
     - 65.1
     - 58.7
     - 131.1
     - 131.0
     - 126.1
   * - Read pointer 0
     - 69.3
     - 78.6
     - 78.5
     - 136.8
     - 141.5
     - 147.6
   * - Write pointer 1
     - 58.6
     - 64.1
     - 55.9
     - 127.8
     - 134.7
     - 126.2
   * - Read pointer 1
     - 74.7
     - 89.1
     - 70.3
     - 144.2
     - 147.7
     - 138.3
   * - Write pointer 2
     - 68.9
     - 70.3
     - 52.4
     - 137.8
     - 139.2
     - 120.4
   * - Read pointer 2
     - 76.7
     - 76.1
     - 88.3
     - 142.9
     - 147.9
     - 151.5
   * - Write pointer 3
     - 67.3
     - 67.1
     - 50.5
     - 134.7
     - 134.5
     - 123.0
   * - Read pointer 3
     - 72.1
     - 73.2
     - 69.9
     - 143.3
     - 144.4
     - 137.8

.. list-table:: At FF
   :header-rows: 1

   * - Bus
     - Spread 1.0
     - Spread 1.1
     - Spread 2.0
     - Delay 1.0
     - Delay 1.1
     - Delay 2.0
   * - Write pointer 0
     - 29.5
     - 29.4
     - 26.2
     - 60.2
     - 60.2
     - 58.0
   * - Read pointer 0
     - 32.7
     - 36.8
     - 36.6
     - 62.8
     - 64.8
     - 67.5
   * - Write pointer 1
     - 25.1
     - 27.3
     - 25.1
     - 58.5
     - 61.5
     - 57.9
   * - Read pointer 1
     - 35.5
     - 41.8
     - 32.7
     - 65.8
     - 67.5
     - 63.6
   * - Write pointer 2
     - 29.8
     - 30.4
     - 23.5
     - 63.0
     - 63.6
     - 55.3
   * - Read pointer 2
     - 35.6
     - 35.7
     - 40.9
     - 65.1
     - 67.2
     - 69.7
   * - Write pointer 3
     - 29.3
     - 29.3
     - 22.6
     - 61.3
     - 61.3
     - 56.6
   * - Read pointer 3
     - 34.2
     - 34.4
     - 32.9
     - 65.8
     - 66.0
     - 63.6

The widest spread of release 2.0 is 88.3 ps and its longest delay 151.5 ps,
both on read pointer 2 at SS.

Scan and ``scan_en``
--------------------

Chain lengths come from the scan stitch (``scan chain`` lines of
``3_3_place_gp.log``) and the floorplan check of ``make rel2-place``, and the
``scan_en`` figures from ``make scan-enable``
(``build/rel2/scan_enable/report.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Chains 0 to 7 (lane clocks, two each)
     - 794 and 795 flops
     - 794 and 795 flops
     - 794 and 795 flops
   * - Chains 8 to 15 (``cclk``)
     - 990 flops each
     - 1,047 (seven chains), 1,043 (chain 13)
     - 1,046 (chains 8 to 12), 1,047 (13 to 15)
   * - Scan flops
     - 14,276
     - 14,728
     - 14,727
   * - Longest chain over its domain's mean, lane clocks
     - 0.06%
     - 0.06%
     - 0.06%
   * - Longest chain over its domain's mean, ``cclk``
     - 0%
     - 0.05%
     - 0.06%
   * - Longest chain over the mean of all chains
     - 11.0%
     - 13.7%
     - 13.8%
   * - SE pins reached (scan flops and clock gates)
     - 14,312 of 14,312
     - not measured
     - 14,779 of 14,779
   * - Buffers between the port and the SE pins
     - 581
     - 584
     - 355
   * - ``scan_en`` latest arrival at SS, ``cclk``
     - 1,824.1 ps
     - not measured
     - 375.6 ps (``u_encoder0.codeword[70]``)
   * - ``scan_en`` latest arrival at SS, lane clocks
     - 1,750.2 ps (``lclk0``)
     - not measured
     - 353.1 ps (``lclk0``)
   * - ``scan_en`` settled before a capture edge, held after a shift edge
       (shift mode, ``cclk``)
     - 1.83 ns, 0.16 ns
     - not measured
     - 0.37 ns, -0.03 ns

The floorplan check of ``make rel2-place`` passed on the placed layout:

.. code-block:: text

   ports against the reference: 1745 ports, farthest 0.02 um from its scaled place
   die 133.758 x 267.516 um, core 131.598 x 265.140 um
   utilisation 53.26% of netlist cells with growth and macros, 52.02% with taps and repair cells (67463 cells, 12 macros)
   scan chains 16, lengths 794 to 1047, 14727 scan flops, longest over the domain's mean: lclk0 0.1%, lclk1 0.1%, lclk2 0.1%, lclk3 0.1%, cclk 0.1%
   spare cells 432, 36 of them flops, none on a chain
   floorplan check passed

A held figure below zero means that ``scan_en`` may change up to 27.3 ps before
the last shift edge at the clock port (``u_deskew.lookup_valid[4]``). The
integration notes give the window (Release 2.0, Scan of release 2.0).

Spare cells
-----------

From the spare-cell lines of ``3_3_place_gp.log``, the placement stage's list
(``spare_cells.txt``) and the targets report. Releases 1.0 and 1.1 carry no
spare cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each group
     - In the block
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 72
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 36
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - 36
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 36
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 36
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 72
   * - Buffer
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - 36
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 36: 21 on ``cclk``, 4 on ``lclk0``, 3 on ``lclk1``, 3 on ``lclk2``,
       5 on ``lclk3``
   * - Tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 2
     - 72
   * - All
     - 
     - 12
     - 432 (360 spare cells, 72 tie cells), 47.76 um2

The 36 groups stand on a grid of four columns and nine rows of 32.9 x 29.5 um,
and no square is without placed cells. The farthest register of any unit from
a spare cell is one of ``u_front_end0``, 22.7 um away in the routed database,
against the project's limit of 25 um. At placement the farthest placed cell lay
23.4 um from its group's centre, and 1,626 cells lay beyond 20 um.

Wire, drop and power
--------------------

From the sign-off report, except the flow's own drop check, which the final
report runs at SS with default activity. The macros have typical-only views,
so drop and power are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Signal wire, clock nets included
     - 510,608 um
     - 596,861 um
     - 516,272 um
   * - Vias
     - 685,526
     - 756,998
     - 700,938
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Static drop, ``VDD`` (estimate)
     - 0.91% (6.39 mV) at ``u_buffer0.u_sram_hi``
     - 0.91% (6.39 mV) at ``u_buffer0.u_sram_hi``
     - 1.10% (7.67 mV) at ``buf20230`` (81.9, 217.4 um)
   * - Static drop, ``VSS`` (estimate)
     - 1.16% (8.14 mV) at ``u_buffer3.u_sram_lo``
     - 1.16% (8.14 mV) at ``u_buffer3.u_sram_lo``
     - 1.16% (8.13 mV) at ``u_buffer2.u_sram_lo``
   * - Flow's drop check, ``VDD`` and ``VSS`` (estimate)
     - 2.03%, 2.18%
     - 2.01%, 2.16%
     - 2.89%, 3.05%
   * - Power at the workload (estimate)
     - 128.8 mW
     - 129.7 mW
     - 129.3 mW

Release 2.0 routes 516,272 um of signal wire, 5,664 um (1.1%) more than
release 1.0 for 990 more placed cells, and 80,590 um (13.5%) less than the
release 1.1 ECO, whose new logic was fitted into a routed block. The workload
draws 129.3 mW, between the two earlier releases. The flow's own drop check,
which runs at SS with default activity, reads higher than sign-off, as it did
for release 1.0. Its 3.05% on ``VSS`` is no sign-off figure, and sign-off reads
1.16% on that rail, the same as in releases 1.0 and 1.1.

The failed sign-off of trial 4
------------------------------

Trial 4, the layout of commit 0e06f4b, met every target of the targets report
and passed the own checks (reset simulation, scan trace and shift simulation
on all sixteen chains). Its sign-off run failed the electrical check:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 974 s
   FAIL  electrical   12 of 13 items passed, 975 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_rst_n3
   PASS  slack        42 of 42 items passed, 980 s

The run was stopped after 21 minutes with its slack at +58.9 ps of setup and
+12.5 ps of hold, and no verdict. In the placed database ``lane_rst_n3``
drives ``load_slew19009``, a BUFx2 that the repair of placement put in place
of the port's own buffer (``input855``). After the clock stage the port drives
the two RESETN pins of ``u_lane_reset3`` directly. The port buffer step of
release 2.0 only resizes a port's buffer, so the removal came from a repair
after it. Commit c6e59cd
keeps every buffer that stands alone at a data port out of later repair, and
trial 5 rebuilt the layout from the clock stage with the same placement. The
electrical check then passed 13 of 13 items.

Trials
------

Each trial was a layout of release 2.0, judged at the flow's own figures and
the targets report, and trials 4 and 5 also by sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - 1, 20 ps of setup kept in hand at the clock stage
     - 1,518 setup buffers inserted at the clock stage, against 390 in release
       1.0, and +79.7 ps at SS in the finished layout
     - the clock and route stages keep release 1.0's 5 ps, and the final
       repair brings setup to 55 ps on the routed database
   * - 3, commit 11a6703
     - die 133.704 x 267.408 um (35,754 um2), 53.1%, 64,254 cells; 6,009
       inserted buffers, 660 of them hold cells at ports and 1,763 at macro
       inputs; final repair +45.1 to +56.9 ps, hold +9.5 ps; ``cclk``
       267.6 ps and 59.1 ps at SS; ``scan_en`` 398.8 ps; farthest unit
       23.2 um from a spare cell; Gray buses at most 100.2 ps and 163.5 ps;
       not signed off
     - spare area counted at the measured 48 um2, and port buffers made
       delay cells at the clock stage
   * - Port delay cells with a hold margin of 15 ps
     - the global route shortened enough port paths again that 264
       feedthrough inputs still took hold buffers
     - a margin of 30 ps, with setup from the port kept above 100 ps
   * - 4, commit 0e06f4b
     - die 133.758 x 267.516 um (35,782 um2), 53.0%, 63,879 cells; 5,622
       inserted buffers, 17 of them at ports and 1,969 at macro inputs;
       final repair +41.3 to +58.0 ps, hold +12.3 ps; ``cclk`` 276.4 ps and
       67.9 ps at SS; ``scan_en`` 367.4 ps; Gray buses at most 88.5 ps and
       151.7 ps; sign-off failed the port buffer check at ``lane_rst_n3``
     - every buffer alone at a data port is kept from later repair
   * - 5, commit c6e59cd, this record
     - die as trial 4, 53.0%, 63,886 cells; 5,606 inserted buffers, 21 of
       them at ports and 1,945 at macro inputs; final repair +50.4 to
       +56.2 ps, hold +13.5 ps; ``cclk`` 276.4 ps and 67.8 ps at SS;
       ``scan_en`` 375.6 ps; Gray buses at most 88.3 ps and 151.5 ps;
       sign-off PASS at +55.7 ps and +12.9 ps
     - recorded here, for the clean run to repeat

Sign-off of trial 5
-------------------

``signoff run signoff/accentor_ilv_2.toml --record`` ran once, whole, on
trial 5 in the working checkout. No locked limits stand beside that checkout,
so the lock check had nothing to compare, and the record check wrote the
release 2.0 row of ``runs/signoff.csv`` instead of comparing one. An earlier
run on the same layout stopped with errors at the power, drop and routing
checks when the machine's disk filled, and was repeated. The closing lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  clocks       34 of 34 items passed, 2340 s
   PASS  constrained  19 of 19 items passed, 2340 s
   PASS  exceptions   3 of 3 items passed, 2340 s
   PASS  sdc          26 of 26 items passed, 2341 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS accentor_ilv_2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals hold: 453.77 Gb/s at the line against at least 453.75, a die of
35,782 um2 against at most 35,900, +55.7 ps of setup against +50 and +12.9 ps
of hold against +5. The frozen table found no change of the ports or the pin
order against release 1.0. The twelve main bench runs passed on the RTL, and
on the synthesised and the routed netlist from four initial states each. The
worst clock slew at TT is 27.4 ps against 60 ps, and no port register lies
more than 11.4 ps from the mean arrival of its clock. The equivalence with the
synthesised netlist and with the RTL was compared with ``scan_en`` and
``scan_mode`` at 0, and 32 of 47,514 compare points of the RTL check rest on
20,000 random cycles, as in releases 1.0 and 1.1.

The own checks on the same database (``make rel2-checks``) passed: the reset
simulation (185 core cycles out of reset), the scan trace, in which none of the
16 chains differs from the stitching report, the scan shift simulation on all
sixteen chains, and the targets report ("every target met"). The trace gives
the polarity at ``scan_out`` that the integration notes state: inverted on
chains 1, 3, 4, 6 and 13 to 15, true on the others.

Verdicts of the clean run
-------------------------

A fresh clone of commit 1385031, beside the locked limits, with ``build/``
empty and at eight threads, ran ``make signoff``. The release 1.0 layout
rebuilt byte for byte (``make rebuild-check``: the final DEF's SHA-256 equals
run record ``r05_closure``'s), the release 1.1 ECO layout has the same DEF
checksum as in run record ``r06_lane_id``, and the release 2.0 layout the same
as trial 5's. Two earlier starts of the clean run (commits b73baf5 and
2aeeda9) were stopped within twenty minutes: in both, the release 1.1 and 2.0
layouts wrote the patched sources at once and the release 1.1 patch step
failed, because the prerequisite that should have written them first named a
variable set later in the Makefile. The sign-off verdict lines for release
1.0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  gatesim      24 of 24 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  clocks       34 of 34 items passed, 1970 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

For release 1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 353 s
   PASS  slack        42 of 42 items passed, 397 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  clocks       34 of 34 items passed, 2596 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

For release 2.0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 288 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  clocks       34 of 34 items passed, 2098 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/accentor_ilv_2.toml --release`` on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 370 s
   PASS  slack        42 of 42 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 1202 s
   PASS  gatesim      24 of 24 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 2527 s
   PASS  mutants      2 of 2 items passed, 2607 s
   PASS  clocks       34 of 34 items passed, 2803 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on all three databases in the same run: the reset
simulation (185 core cycles out of reset), the scan shift simulation on all
sixteen chains, and the targets report ("every target met"), with the
scan-enable report, the buffer census and the hand-off folders. ``make
signoff`` ended without error after 83.5 minutes. The run with ``--release``
started once release 2.0's own sign-off had passed, beside the release 1.1
sign-off, and took 47 minutes.

Not run
-------

* Trial 1 and the trial of a 15 ps port margin were judged at the flow's
  figures and the targets report only. Trial 3 had one whole sign-off run,
  which passed every check but the record (no release 2.0 row yet): setup
  +60.5 ps at SS, hold +11.7 ps at FF. The sign-off of trial 4 was stopped
  after the electrical check failed and gave no verdict.
* Flat timing of a top with the release 2.0 views. The hand-off views of
  trial 5 were each read once with open tools, as the integration notes
  describe, but no top was built with them.
* The bench at accumulation depths 2 to 4 on the release 2.0 netlist, and
  ``make scan-enable`` at FF. The ``scan_en`` window is given at SS.
* Only the worst setup path at SS and the worst hold path at FF of the
  functional mode were read path by path.
* No picture of the congestion map was drawn. The global route's own report
  was read: 20.7% of the routing resources used, overflow on 8 gcell edges,
  the tightest area at (66.1, 141.4) um in the lookup logic at 109% of what
  detailed routing can fill and 0.6% of the die above 100%; the detailed
  route then ended with no violation.
* The DRC deck ran on 76 of 378 windows, as sign-off draws them. The macros
  have typical-only views, so macro timing, power and drop are estimates.
