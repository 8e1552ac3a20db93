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

Gray pointer buses, spread and delay in ps (targets report):

.. list-table::
   :header-rows: 1

   * - Bus
     - 1.0 SS
     - 1.1 SS
     - 1.0 FF
     - 1.1 FF
   * - Gray pointer buses
     - 250, ps,
     - 250, ps,
     - delay, 600
     - delay, 600
   * - write pointer 0
     - 65.3, 131.1
     - 65.1, 131.0
     - 29.5, 60.2
     - 29.4, 60.2
   * - read pointer 0
     - 69.3, 136.8
     - 78.6, 141.5
     - 32.7, 62.8
     - 36.8, 64.8
   * - write pointer 1
     - 58.6, 127.8
     - 64.1, 134.7
     - 25.1, 58.5
     - 27.3, 61.5
   * - read pointer 1
     - 74.7, 144.2
     - 89.1, 147.7
     - 35.5, 65.8
     - 41.8, 67.5
   * - write pointer 2
     - 68.9, 137.8
     - 70.3, 139.2
     - 29.8, 63.0
     - 30.4, 63.6
   * - read pointer 2
     - 76.7, 142.9
     - 76.1, 147.9
     - 35.6, 65.1
     - 35.7, 67.2
   * - write pointer 3
     - 67.3, 134.7
     - 67.1, 134.5
     - 29.3, 61.3
     - 29.3, 61.3
   * - read pointer 3
     - 72.1, 143.3
     - 73.2, 144.4
     - 34.2, 65.8
     - 34.4, 66.0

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
