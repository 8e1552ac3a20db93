Release 1.1: lane identification as a functional ECO
====================================================

Release 1.1 adds lane identification by the unique marker bytes
(Accentor-ILV specification, Release 1.1) to the routed release 1.0 block as a
functional ECO. The frozen RTL and scripts were left as they were. The RTL and
bench changes are patches in ``eco/``, and the ECO stage is a script on the
release 1.0 database. A fresh clone of commit 60f71cc, beside the locked
limits and with ``build/`` empty, ran ``make signoff`` at eight threads: it
rebuilt release 1.0, signed it off and ran its own checks, built the ECO
layout beside the release 1.0 sign-off, and then signed off the ECO and ran
its own checks. ``signoff run signoff/accentor_ilv_lane_id.toml --release``
then ran once on the same build. An earlier attempt (commit b1127e2) failed
its sign-off; the section "Earlier attempt" says why and what changed.

.. image:: r06_lane_id.png
   :width: 300

The routed ECO block is on the left; on the right, at the same scale, the
cells that the ECO added are red over the macros' outlines. The new logic lies
in the core's centre, between the register files and the interleaver banks,
next to the configuration port and the deskew control that it joins; the
sixteen small clusters are the table's entries, each with its clock gate.

Release 1.0 rebuilt
-------------------

The rebuild of release 1.0 is byte for byte that of run record
``r05_closure``: the final DEF has the same checksum, and the synthesised
netlist too. Its sign-off run compared the lock and the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  clocks       34 of 34 items passed, 2211 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same database passed: the reset simulation (185 core
cycles out of reset), the scan shift through all sixteen chains (the trace
from the ports matched the stitching report) and the targets report ("every
target met"), with the figures of ``r05_closure``.

Function
--------

The bench of release 1.1 was written from its specification. Its twelve main
runs are ``workload``, ``table_traffic``, ``modes``, ``table_resets``,
``lane_swap``, ``unique_error``, ``bad_table``, ``entry_swap``, ``skew43``,
``lock``, ``settings`` and ``config``; the other seven release 1.0 runs are a
second bench of the same top. All nineteen pass on the patched RTL in the
sign-off command and in CI, and at accumulation depths 1 to 4. Lines are
covered to 98.8% by the main bench alone, and the mutants are caught at 93%
(28 of 30) and 100% (20 of 20) in control, with the same two survivors as
release 1.0. ``table_traffic`` measures 453.77 Gb/s in table mode.

The table-mode bring-up run on the release 1.0 RTL never aligns, which is the
reason for the change: all four lanes lock, the lane-order error repeats and
the table registers read zero.

.. code-block:: text

   ERROR at 8102.085 ns, cycle 9191: table-mode bring-up: no correct traffic within 9000 cycles
   ERROR at 8109.137 ns, cycle 9199: table-mode bring-up never reached correct traffic: ERRORS 00000008, STATUS 0000000f
   BENCH FAIL table_traffic: 19 errors

The release 1.0 ``config`` run, unchanged, fails on the release 1.1 RTL at one
check, because it probes 0x10 as an unmapped address:

.. code-block:: text

   ERROR at 155.363 ns, cycle 176: register 10 reads 00ffffff, expected 00000000 (mask ffffffff)
   BENCH FAIL config: 1 errors

The copy in the release 1.1 bench probes 0x0E and 0x20 instead.

ECO layout
----------

The ECO synthesis keeps 132 of 149 operators of the release 1.0 run, but maps
the gates around them afresh, so the stage compares the two netlists by
function (``flow/eco_changes.py``). Random patterns of the named sources
(ports, register, clock gate and macro outputs) find candidates: endpoints
whose values agree, and nets of the routed block that carry what a new net
computes. A candidate counts only once it is proved, by equal structure or
else by the Z3 solver. 6,402 of the 6,410 endpoints that the patterns could
not tell apart were proved equal, and the other eight count as changed (173
changed endpoints: 64 lane-number flops, 24 response bits, the fetch pointers
and read enables of the four buffers, the deskew state, the mode bit's hold
logic and the crossbar's control). Of 965 routed nets that new logic could
reuse, 954 were proved and 11 refused, so their logic comes in as well. The
stage brought 1,797 cells of the new netlist into the block (452 flops and 16
clock gates among them) and swept 427 cells of the logic they replaced.
``make eco-changes-case`` runs the comparison on a register whose input
changes by a product of 30 inputs, which random patterns never see: the
comparison of the earlier attempt made no edit there, this one rewires the
register to the new logic.

Each table clock gate takes one 10 um bin with its 24 flops, the kit's
strongest gate (``ICGx8DC``), and a net of the core tree one level above its
leaves: the one whose arrival near the gate, plus the gate's delay, comes
nearest the middle of the release's window of register arrivals (239.2 to
265.9 ps at SS), two gates a net at most and no net whose subtree holds a sink
within 5 ps of the latest. The table's flops, and the new flops with more than
four loads, take the scan flop of twice the drive. Setup is kept 60 ps in hand
before the route, where the new nets carry no wire yet.

.. code-block:: text

   eco changes: 6402 of 6410 ends that patterns cannot tell apart proved equal
   eco changes: 1797 new cells (16 gate, 1329 logic, 452 register), 173 changed endpoints
   lane id: 427 cells of the old logic swept
   lane id: 16 clock gates placed in one bin each with their flops
   lane id: after repair, setup 59.5 ps at slow, hold 0.2 ps at fast, 0 delay cells
   lane id: 0 routing violations after call 1
   eco: before, setup -10.0 ps at slow, hold 1.4 ps at fast
   eco: after repair, setup 21.8 ps at slow, hold 5.3 ps at fast

The release's own ECO stage then repairs on extracted parasitics, with 5 ps of
hold margin at the ends below it.

Earlier attempt
---------------

The configuration of commit b1127e2 routed clean but failed its sign-off on
five checks. Its comparison took a routed net, and an endpoint as unchanged,
wherever 16,384 random patterns gave equal values, and the logic of the mode
bit's write and of the restarts came out wrong: 13 registers
(``u_config.control_mode``, ``hold_count``, ``lane_id_restart``,
``line_hold``, ``u_deskew.state``, ``buffer_mode``, ``err_excess_skew``)
differed from the synthesised netlist and from the RTL, and the seven
table-mode runs failed on the routed netlist. Each table clock gate drove its
flops across up to 50 um through one net (112 ps of clock slew at TT against
60), and seven gates hung on one upper net of the tree, which delayed its
subtree, a register file's read clock among it, by 22 ps (``cclk`` skew
90.9 ps against 80). Its figures: 1,967 cells added, 419 removed (1,548 net),
setup +3.3 ps at SS, hold +3.6 ps at FF.

Trials at the ECO layout, each read at its routed clock figures (no sign-off):
the gates on upper nets with ``ICGx5`` and a bin each left 69 ps of clock slew
at SS and 84.3 ps of skew (two gates on one long net came 15 ps later than
one); choosing the net by the arrival at its pin nearest the gate brought the
skew to 75.9 ps; twice the drive for the flops with more than two loads made
the repair add 900 cells and was dropped; a setup margin of 30 ps before the
route left the routed layout 16 ps short at the register read of the table,
60 ps left it 10 ps short before the routed repair and 21.8 ps over after it.

Before and after
----------------

Release 1.0 figures are those of run record ``r05_closure``, which the clean
rebuild repeats; release 1.1 figures come from the ECO build of the clean run
(sign-off report, targets report and the ECO stage's log).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 1,986, 427, 234, 38 (1,559 net, goal at most 1,600)
   * - Nets routed again (frozen check)
     - 
     - 5,174
   * - Signal wire, clock nets included (record check)
     - 510,608 um
     - 596,861 um (+16.9%)
   * - Placed cells besides taps and fill
     - 62,896
     - 64,455
   * - Utilisation
     - 53.0%
     - 53.9%
   * - SLVT share
     - 0.9%
     - 1.3%
   * - Setup at SS, functional and shift mode
     - +63.0 ps, +93.0 ps
     - +37.1 ps, +91.8 ps
   * - Hold at FF
     - +6.2 ps
     - +3.6 ps
   * - Clock slew at TT, worst clock pin
     - 
     - 36.6 ps (at most 60)
   * - ``cclk`` insertion and skew at SS
     - 265.9 ps, 61.2 ps
     - 282.4 ps, 77.0 ps
   * - ``cclk`` insertion and skew at FF
     - 152.5 ps, 36.0 ps
     - 163.1 ps, 45.4 ps
   * - Lane clocks, insertion and skew at SS
     - at most 196.3 ps, 52.8 ps
     - at most 196.3 ps, 53.1 ps
   * - Scan chains 0 to 7 (lane clocks)
     - 794 and 795 flops
     - unchanged
   * - Scan chains 8 to 15 (``cclk``)
     - 990 flops each
     - 1,047 (seven chains) and 1,043 (chain 13)
   * - Static drop, VDD and VSS (estimate)
     - 0.91%, 1.16%
     - 0.91%, 1.16%
   * - Power at the workload (estimate)
     - 128.8 mW
     - 129.7 mW

The latest ``cclk`` sink at SS is now a table flop,
``u_config.gen_table[4].unique_marker[3]``, at 282.4 ps; its gate joined a net
of the tree 44 um away, whose routed wire added 15 ps. The earliest is the
release's ``u_gearbox1.line_data[168]`` at 205.4 ps (early derate). The
table's gates drive their flops with at most 47 ps of clock slew at SS, and
their flops are clocked from 258.9 to 282.4 ps.

The Gray pointer buses below, in ps, come from the Gray tables that the targets
report wrote for each release in the clean build of commit 60f71cc. Every bus
meets the specification's 250 ps of spread and 600 ps of delay at both corners
in both releases. The widest spread of release 1.1 is 89.1 ps (read pointer 1
at SS) and its longest delay 147.9 ps (read pointer 2 at SS).

.. list-table::
   :header-rows: 1

   * - Bus
     - SS spread 1.0
     - SS spread 1.1
     - SS delay 1.0
     - SS delay 1.1
     - FF spread 1.0
     - FF spread 1.1
     - FF delay 1.0
     - FF delay 1.1
   * - Write pointer 0
     - 65.3
     - 65.1
     - 131.1
     - 131.0
     - 29.5
     - 29.4
     - 60.2
     - 60.2
   * - Read pointer 0
     - 69.3
     - 78.6
     - 136.8
     - 141.5
     - 32.7
     - 36.8
     - 62.8
     - 64.8
   * - Write pointer 1
     - 58.6
     - 64.1
     - 127.8
     - 134.7
     - 25.1
     - 27.3
     - 58.5
     - 61.5
   * - Read pointer 1
     - 74.7
     - 89.1
     - 144.2
     - 147.7
     - 35.5
     - 41.8
     - 65.8
     - 67.5
   * - Write pointer 2
     - 68.9
     - 70.3
     - 137.8
     - 139.2
     - 29.8
     - 30.4
     - 63.0
     - 63.6
   * - Read pointer 2
     - 76.7
     - 76.1
     - 142.9
     - 147.9
     - 35.6
     - 35.7
     - 65.1
     - 67.2
   * - Write pointer 3
     - 67.3
     - 67.1
     - 134.7
     - 134.5
     - 29.3
     - 29.3
     - 61.3
     - 61.3
   * - Read pointer 3
     - 72.1
     - 73.2
     - 143.3
     - 144.4
     - 34.2
     - 34.4
     - 65.8
     - 66.0

Sign-off of release 1.1
-----------------------

``make signoff`` in the clean clone ran the whole sign-off of
``signoff/accentor_ilv_lane_id.toml`` on its ECO build, with the lock and the
record compared; the record row comes from one whole run with ``--record`` on
an earlier build of the same ECO layout, byte for byte, committed in 60f71cc:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 376 s
   PASS  slack        42 of 42 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 650 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  clocks       34 of 34 items passed, 2210 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/accentor_ilv_lane_id.toml --release`` then ran once on
the same build, with the release bars:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 1343 s
   PASS  clocks       34 of 34 items passed, 1748 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen table allows the 427 removed and 38 moved release cells that
``make frozen-except`` lists and the new sinks of the core clock tree; ports,
pins, pin order, outline, placement and clock tree show no other change. The
goals hold: 453.77 Gb/s at the line, the die area of 35,121 um2 and 1,559 net
cells added, against at most 1,600. The equivalence with the synthesised
netlist and with the RTL was compared with ``scan_en`` and ``scan_mode`` at 0;
32 of 47,514 compare points of the RTL check rest on 20,000 random cycles
(``u_encoder0.codeword[120]`` and 31 more), as in release 1.0. The run
measured 129.7 mW at the workload and 372 cycles of busy in the sustained
table-mode run (estimates: typical-only macro views).

Worst paths of release 1.1
--------------------------

The worst paths below are those of the sign-off run on the clean build of
commit 60f71cc, from its timing reports of the functional mode (setup at SS,
hold at FF). An own timing session on the same database, SPEF, Liberty views
and constraints, with the input pins shown, gave the same two slacks to
0.01 ps and split each path into cell and wire delay.

.. list-table::
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Slack
     - Limited by
   * - Setup at SS
     - ``u_deskew.lookup_entry[1]``
     - ``u_config.response_data[21]``
     - +37.1 ps
     - Flop and eleven gates of the table read (703.2 ps), slowed by the load
       of long wires, and 42.1 ps of clock skew
   * - Hold at FF
     - ``u_buffer1.read_register[27]``
     - ``u_config.gen_table[10].unique_marker[22]``, scan input
     - +3.6 ps
     - 28.3 ps of clock skew against a path of one flop

Both paths run through logic that release 1.1 added. The worst paths of
release 1.0 were
``u_buffer3.gen_write_sync[5].u_sync.stage[2]`` to ``u_buffer3.rd_fill[6]``
(+63.0 ps) and ``cfg_in_data[17]`` to ``u_config.request_word[17]``
(+6.2 ps).

.. code-block:: text

   Startpoint: u_deskew.lookup_entry[1]$_DFFE_PP_
   Endpoint: u_config.response_data[21]$_DFFE_PP_
                       0.0458    0.0021    0.2738 ^ u_deskew.lookup_entry[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
        1   16.7147    0.1557    0.0846    0.7887 v lane_id__076945_/Y (AND4x1_ASAP7_75t_L)
        2    2.2343    0.0296    0.1038    0.8924 v lane_id__076946_/Y (OA211x2_ASAP7_75t_L)
                                           1.0138   data arrival time
                       0.0391    0.0024    1.1008 ^ u_config.response_data[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0371   slack (MET)

The setup path runs from the lookup's entry counter through the entry select
that the lookup shares with register reads, a 16:1 select of the 24-bit table
entries, into the read value that ``u_config.response_data`` captures. From the
launch clock pin to the D pin it takes 739.9 ps: 703.2 ps in the flop and
eleven gates, and 36.7 ps of wire delay. The wire shows mostly as load. The
counter at (61, 95) um drives a 67.6 um net up to the select's decode at (51,
143), the decode drives a 64.5 um net back down to a load buffer at (55, 93)
with 14 loads on 38.4 um, and an ``AND4x1`` at (53, 92) drives 69.3 um to the
read logic at (91, 122) beside the configuration port. That gate sees 16.7 fF
and leaves a 156 ps slew, so it and the ``OA211x2`` behind it take 175 ps. The
launch flop is clocked at 273.8 ps from a late leaf (``clkbuf_leaf_145_cclk``)
and the capture flop at 219.3 ps, so the skew costs 54.5 ps, of which the
common path gives back 12.4 ps.

The hold path is a scan link of the ECO's stitching. Buffer 1's read register
drives the scan input of a table flop about 1 um away through 2.1 um of wire,
so the data delay is the flop's own 37.3 ps. ``scan_en`` is held at 0 in the
functional mode, but the scan input's hold check is still timed. The table
flop's clock passes the entry's ``ICGx8DC`` gate, which joins the core tree at
``clkbuf_5_21__f_cclk`` one level above the leaves, and arrives at 149.7 ps.
The read register's clock passes the buffer's read gate and its own two buffers
from ``clkbuf_leaf_2_cclk`` and arrives at 121.3 ps. Against the 37.3 ps stand
28.3 ps of skew, less 9.7 ps of common path, plus 10 ps of uncertainty and 5.1
ps of hold time, which leaves 3.6 ps. The ECO stage's own timing after its
repair read 5.3 ps of hold at FF.

Signal wire
-----------

The record check of the clean build reads 510,608 um of signal wire in
release 1.0 and 596,861 um in release 1.1, 86,253 um (16.9%) more for 1,559
net added cells (2.5%). ``scripts/wire_growth.py`` compares the two routed
DEFs net by net and gives the same totals to 0.1 um, since it counts as the
sign-off does: the wires of the NETS section, clock nets included
(19,708.8 um before, 20,753.9 um after), without special nets or patches.

.. code-block:: text

   python3 scripts/wire_growth.py build/flow/final/accentor_ilv.def build/eco/final/accentor_ilv.def

     before     510,608.2 um  65931 nets
     after      596,861.5 um  67490 nets
     growth     +86,253.2 um  (+16.9%)

.. list-table:: Signal wire by net, clean build of commit 60f71cc
   :header-rows: 1

   * - Nets
     - Count
     - Release 1.0 (um)
     - Release 1.1 (um)
     - Growth (um)
   * - New
     - 1,986
     - 0
     - 68,946.6
     - +68,946.6
   * - Removed
     - 427
     - 1,680.8
     - 0
     - -1,680.8
   * - Changed, with other pins
     - 1,274
     - 33,004.0
     - 51,812.8
     - +18,808.8
   * - Changed, with the same pins
     - 1,490
     - 32,777.4
     - 32,956.1
     - +178.7
   * - Unchanged
     - 62,740
     - 443,146.0
     - 443,146.0
     - 0
   * - All
     - 67,490
     - 510,608.2
     - 596,861.5
     - +86,253.2

Nearly all of the growth is on new nets, 34.7 um each against 7.7 um for a
net of release 1.0, and on existing nets that gained pins. The 1,490 nets
that were routed again with the same pins grew by 178.7 um, so detours around
the new logic cost little. The new nets are routed at 1.095 times the half
perimeter of their cells' box, against 1.051 for the unchanged nets, which
puts their own detours at about 2,800 um. The rest is the distance between
their pins.

The frozen check counts 5,174 nets routed again, three fewer than the 5,177
new, removed and changed nets here. ``ft_out[179]``, ``ft_out[196]`` and
``ft_out[218]`` keep the same wires, vias and patches, cut into other pieces,
which the frozen check joins before it compares.

The script also traces each net back through the logic to the registers,
macros and ports that feed it, and gives the net the first role in the
table's order that matches them.

.. list-table:: Growth by the registers that feed each net (um)
   :header-rows: 1

   * - Role, by fan-in
     - New nets
     - Changed nets
     - Removed nets
     - Growth
   * - Unique marker table (``gen_table``)
     - 677, 21,767
     - 0
     - 0
     - +21,767
   * - Buffer read words (``read_register``)
     - 329, 9,244
     - 1,047, +8,591
     - 94, -144
     - +17,691
   * - Configuration request (``request_word``)
     - 206, 12,913
     - 95, +465
     - 118, -933
     - +12,445
   * - Deskew control (``u_deskew``)
     - 641, 21,519
     - 224, +2,754
     - 213, -595
     - +23,679
   * - Configuration registers (``u_config``)
     - 54, 2,464
     - 415, +3,214
     - 1, -8
     - +5,669
   * - Buffer control
     - 71, 906
     - 384, +1,994
     - 1, -1
     - +2,899
   * - Other
     - 8, 134
     - 599, +1,970
     - 0
     - +2,105

The new logic gathers bits from far apart. The 384 table flops (16 entries of
24 bits) feed the 16:1 entry select and, behind it, the lookup's compare and
the read response. Ten entries were placed next to buffer 1's read registers (x
42 to 64 um, y 87 to 106 um), four beside the configuration port (x 85 to 97
um, y 122 to 130 um) and two at y 139 to 155 um, so the select spans about 60
by 70 um. Every write data bit of the configuration port
(``u_config.request_word``, x 85 to 105 um) drives the same bit of all 16
entries. These are nine of the ten longest new nets, 161 to 194 um with 14 to
21 pins. The select of the taken marker bits reads the four buffers' read
registers, which are strung down the west side (x 28 to 58 um, y 27 to 237 um),
and brings 24 bits to ``u_deskew.unique_bits`` at (89, 121) um. Those read
registers now also drive the select, which accounts for most of the 1,047
changed nets of their row. The deskew control row holds the next-state logic of
the 64 lane-number flops and of the lookup's valid bits, which the lookup
writes and a restart clears, the select lines of the taken bits
(``lookup_substream``) and the lookup's state and entry counter.

The growth lies in the core's centre. The fifteen 20 um bins of x 40 to
100 um and y 80 to 180 um hold about 83,070 um of it (96%), and the west
column from x 0 to 40 um, where the read registers are, gained about
2,380 um.

.. list-table:: Bins that grew most, 20 um, in um
   :header-rows: 1

   * - Bin (x, y of the lower left corner)
     - Release 1.0
     - Release 1.1
     - Growth
     - On new nets
   * - 40, 80
     - 6,583
     - 16,593
     - +10,010
     - 8,722
   * - 80, 120
     - 6,037
     - 14,893
     - +8,857
     - 7,382
   * - 60, 80
     - 8,111
     - 16,273
     - +8,162
     - 5,963
   * - 40, 100
     - 9,357
     - 17,471
     - +8,114
     - 6,405
   * - 60, 100
     - 17,442
     - 25,285
     - +7,843
     - 5,414

The script stops on a DEF that it cannot read in full. Run once on the
release 1.1 DEF without its NETS section, it failed with exit code 1:

.. code-block:: text

   sed -f tests/cases/wire_growth_no_nets.sed build/eco/final/accentor_ilv.def > build/wire/no_nets.def
   python3 scripts/wire_growth.py build/flow/final/accentor_ilv.def build/wire/no_nets.def
   wire growth: build/wire/no_nets.def has no units, die area or NETS section

Own checks on the ECO database
------------------------------

The own checks ran on the same ECO build within ``make signoff``: the reset
simulation of the patched RTL passed (185 core cycles out of reset), the scan
shift simulation passed on all sixteen chains of the routed ECO netlist, whose
trace from the ports matched the stitching report, and the targets report
read "every target met" (figures above).

Hand-off
--------

``make eco-handoff`` wrote the views of the ECO database, and each was read
once: the LEF equals release 1.0's byte for byte (132.516 x 265.032 um); the
slow and fast Liberty views keep the same pin groups and arcs as release 1.0
(871 setup, 871 hold and 1,734 clock-to-output arcs each); every ``cclk``
budget of the SDC views moves by 3.4 ps (early) and 6.4 ps (late), the
``lclk1`` budgets by at most 0.5 ps and the other lane clocks' by at most
0.1 ps; the netlist, SPEF and GDS are those of the ECO build, and the Gray
table is the one above.

Not run
-------

* Flat timing of a top with the release 1.1 views, and the bench at
  accumulation depths 2 to 4 on the ECO netlist.
* The trials of the section "Earlier attempt" were judged at their routed
  clock figures and the flow's own slack only, without a sign-off run.
* Only the worst setup path at SS and the worst hold path at FF of the
  functional mode were read path by path, not those of the shift mode or TT.
* The wire figures give routed length only. A net fed by several of the
  roles counts once, in the first that matches.
