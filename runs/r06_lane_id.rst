Release 1.1: lane identification as a functional ECO
====================================================

Release 1.1 adds lane identification by the unique marker bytes
(Accentor-ILV specification, Release 1.1) to the routed release 1.0 block as a
functional ECO. The frozen RTL and scripts were left as they were. The RTL and
bench changes are patches in ``eco/``, and the ECO stage is a script on the
release 1.0 database. A fresh clone of commit 341a24f, beside the locked
limits and with ``build/`` empty, ran ``make signoff`` at eight threads: it
rebuilt release 1.0, signed it off and ran its own checks, while the ECO
layout ran beside the release 1.0 sign-off. That first ECO layout failed in
routing (below). The ECO stage was corrected in commits 4db1c56 and a131572,
pulled into the same clone, and ``make signoff-lane-id`` built the ECO layout
again and ran its sign-off and own checks. The frozen table's list of moved
cells comes from commit 82e75cf (below).

.. image:: r06_lane_id.png
   :width: 300

The routed ECO block is on the left; on the right, at the same scale, the
cells that the ECO added are red over the macros' outlines. The new logic lies
in the core's centre, between the register files and the interleaver banks,
next to the configuration port and the deskew control that it joins.

Release 1.0 rebuilt
-------------------

The rebuild of release 1.0 is byte for byte that of run record
``r05_closure``: the final DEF has the same checksum, and the synthesised
netlist too. Its sign-off run compared the lock and the record:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 443 s
   PASS  bench        19 of 19 items passed, 900 s
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same database passed: the reset simulation (185 core
cycles out of reset), the scan shift through all sixteen chains and the
targets report ("every target met"), with the figures of ``r05_closure``.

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
the gates around them afresh, so the netlists are compared by function: 168
endpoints changed (64 lane-number flops, 24 response bits, the fetch pointers
and read enables of the four buffers, deskew state and the crossbar's
control), 25 of 28 endpoints that differ only in form were proved equal, and
the other three were taken as changed. The stage brought 1,783 cells of the
new netlist into the block (452 flops and 16 clock gates among them) and
swept 419 cells of the logic they replaced.

The first layout of the clean run kept 5 ps of hold margin and a 30 ps clock
lead for the table's flops before the route. The table's clock gates then
moved up to a root net, and the new logic's centre (75 to 80 um, 125 to 135
um) held 150 to 270 router violations through 35 iterations. The layout
stopped at extraction (``RCX-0577: 60 faults of the layout``). With neither
setting the centre still held 143 violations after 45 iterations. Spreading them to half of each 10 um
bin's area (65% before) routed clean in nine iterations, and that is the
committed setting.

.. code-block:: text

   lane id: 1783 new cells, 452 of them flops and 16 clock gates, 0 ties
   lane id: 419 cells of the old logic swept
   lane id: after repair, setup 30.1 ps at slow, hold 0.1 ps at fast, 0 delay cells
   lane id: 0 routing violations after call 1
   eco: before, setup -19.7 ps at slow, hold -2.1 ps at fast
   eco: after repair, setup 0.8 ps at slow, hold 5.2 ps at fast

The release's own ECO stage then repairs on extracted parasitics, with 5 ps of
hold margin at the ends below it, because sign-off read 3 ps less hold than
the flow at a port end of an earlier layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 1,967, 419, 176, 37 (frozen check)
   * - Nets routed again
     - 
     - 4,897
   * - Placed cells besides taps and fill
     - 62,896
     - 64,444
   * - Utilisation
     - 53.0%
     - 53.9%
   * - SLVT share
     - 0.9%
     - 1.1%
   * - Setup at SS (worst, both modes)
     - +63.0 ps
     - +3.3 ps (functional), +91.4 ps (shift)
   * - Hold at FF
     - +6.2 ps
     - +3.6 ps
   * - ``cclk`` insertion and skew at SS
     - 265.9 ps, 61.2 ps
     - 286.3 ps, 90.9 ps (miss)
   * - ``cclk`` insertion and skew at FF
     - 152.5 ps, 36.0 ps
     - 166.2 ps, 59.9 ps
   * - Lane clocks, insertion and skew at SS
     - at most 196.3 ps, 52.8 ps
     - unchanged to 0.1 ps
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
     - 129.5 mW

Gray pointer buses, spread and delay in ps:

.. list-table::
   :header-rows: 1

   * - Bus
     - 1.0 SS
     - 1.1 SS
     - 1.0 FF
     - 1.1 FF
   * - write pointer 0
     - 65.3, 131.1
     - 65.8, 131.6
     - 29.5, 60.2
     - 29.7, 60.4
   * - read pointer 0
     - 69.3, 136.8
     - 76.2, 136.8
     - 32.7, 62.8
     - 37.1, 62.9
   * - write pointer 1
     - 58.6, 127.8
     - 62.4, 133.3
     - 25.1, 58.5
     - 26.7, 60.9
   * - read pointer 1
     - 74.7, 144.2
     - 83.2, 145.9
     - 35.5, 65.8
     - 41.2, 66.6
   * - write pointer 2
     - 68.9, 137.8
     - 69.8, 139.0
     - 29.8, 63.0
     - 30.2, 63.6
   * - read pointer 2
     - 76.7, 142.9
     - 81.5, 149.5
     - 35.6, 65.1
     - 37.4, 67.8
   * - write pointer 3
     - 67.3, 134.7
     - 67.1, 134.5
     - 29.3, 61.3
     - 29.2, 61.2
   * - read pointer 3
     - 72.1, 143.3
     - 75.8, 147.0
     - 34.2, 65.8
     - 35.5, 67.1

The ``cclk`` skew misses the 80 ps target at SS by 11 ps. Its earliest sink is
a table flop, ``u_config.gen_table[14].unique_marker[5]``, at 195.4 ps, whose
clock gate joined the tree one level above its leaf; its latest is the read
clock of the register file ``u_buffer1.u_sram_lo``, at 286.3 ps, 20 ps later
than release 1.0's latest. The read pointers' spread rose by up to 9 ps for the
same reason. The fix is a finer placement of the table's gates in the tree
(at a leaf of the right depth, not a level up) and keeping the repair after
the route off the register files' clock branch; neither was run.

Sign-off of release 1.1
-----------------------

``make signoff-lane-id`` ran the whole sign-off of
``signoff/accentor_ilv_lane_id.toml`` on the ECO build, and ``signoff run
--release`` ran once beside it on the same build. Both end with the same
verdict, ``SIGNOFF FAIL accentor_ilv_lane_id (not signed off): 25 passed;
failed: gatesim, equiv, rtl, clocks, record``. The 25 that passed include
frozen (7 of 7, with the 456 listed cells), slack in both
modes at SS and FF, electrical, routing, DRC, LVS, IR drop, crossings, the
bench, coverage and mutants:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 422 s
   PASS  slack        42 of 42 items passed, 499 s
   PASS  drc          3 of 3 items passed, 2026 s
   FAIL  equiv        5 of 6 items passed, 1432 s
           fail registers: 13 of 14817 registers' next states differ from the synthesised netlist:
           u_config.control_mode, u_config.hold_count[0], u_config.hold_count[1], u_config.hold_count[2],
           u_config.hold_count[3] and 8 more
   FAIL  gatesim      17 of 24 items passed, 1587 s
           fail final/test=table_traffic: fails from seed1, seed2, seed3, ones: BENCH FAIL table_traffic:
           3 errors, after: ERROR at 8102.085 ns, cycle 9191: table-mode bring-up: no correct traffic
           within 9000 cycles
   FAIL  clocks       32 of 34 items passed, 2132 s
           fail slew/func/TT: 111.91 ps (at most 60), u_config.gen_table[7].unique_marker[2]$_DFF_P_/CLK;
           80 of 14817 pins over
   FAIL  rtl          5 of 6 items passed, 2520 s
           fail registers: 13 of 14817 registers' next states differ from the RTL
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for accentor_ilv_lane_id

The record check has no row to compare with, because the figures of a layout
whose netlist is known to be wrong were not recorded. The run measured 129.5
mW at the workload (estimate, 128.8 mW for release 1.0) and 372 cycles of
busy in the sustained table-mode run.

The routed netlist is wrong in the logic of the mode bit's write and of the
restarts that it drives: the mode bit, the restart pulse, the line hold and
its counter, and the deskew state machine's next state differ from the
synthesised netlist. The ECO stage compares nets by their values on 16,384
random patterns and reuses a net of the routed block for a new net with the
same values; only endpoints that differ in form are proved. The likely cause
is a reused net that differs from its new net only on a ``CONTROL`` write,
which random patterns seldom make; the mode bit's input is a new AO32 gate,
two of whose inputs are reused nets (``_018784_`` and ``_044622_``). This was
not traced further. The fix is to prove every reused net, or to reuse only registers, ports and macro
pins and copy the rest of each changed cone; neither was run. The seven
failing gate-level runs are those that set the mode bit; all twelve pass on
the synthesised netlist.

Each table clock gate drives its 24 flops through one net, which the stage
did not buffer after the route; 80 of the 384 flops see 112 ps of clock slew
at TT against 60 ps.

Own checks on the ECO database
------------------------------

The sign-off failure stopped ``make signoff-lane-id`` before its own
checks, so they ran in the working checkout on an ECO layout built by the same
commit's stage at the same thread count, whose DEF and netlist are byte for
byte those of the clone. The reset simulation of the patched RTL passed (185
core cycles out of reset). The scan shift simulation passed on all sixteen chains of the routed
ECO netlist, traced from its ports, and the trace matched the stitching
report. The targets report met every target but the ``cclk`` skew (above).

Not run
-------

* The ECO was not repaired after these failures, and release 1.1 was not
  released. The list in ``signoff/pending`` holds the three failures and the
  skew.
* The views of the ECO database were written by ``make eco-handoff`` in the
  working checkout from a byte-identical layout and read once: the LEF equals
  release 1.0's byte for byte (132.516 x 265.032 um, 1,747 pins), the slow and
  fast Liberty views each carry 1,757 pins with 871 setup, 871 hold and 1,734
  clock-to-output arcs, and the ``cclk`` port budgets of the SDC views moved
  by 5.0 ps (early) and 8.5 ps (late).
* Flat timing of a top, and the bench at accumulation depths 2 to 4 on the
  ECO netlist.
