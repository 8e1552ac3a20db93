Closure from a clean rebuild
============================

The layout was built from an empty ``build/`` in a fresh clone, at the pinned
count of eight threads, and judged by one ``make signoff``: the flow to GDS with
the ECO stage, the hand-off views, one whole run of the sign-off command
without ``--record``, so that its record check compared the run with
``runs/signoff.csv``, and the project's own checks. A run of the sign-off
command with ``--release`` followed on the same database.

The clone was made at commit 34bdb43 in a place where sign-off finds the
locked limits, so its lock check compared them. The layout it built
is identical, DEF and netlist byte for byte, to the layout built from commit
293cf01 in the working checkout, from which the documents took their figures;
no file that the build reads changed between the two commits. The record was
renewed from that layout at commit f661a72 with the area, slack, power, drop,
clock and constraint checks, because the area figures had moved beyond 2%.

.. image:: route.png
   :width: 200

Verdicts
--------

The closing lines of the sign-off run in ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 526 s
   PASS  bench        19 of 19 items passed, 856 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  routing      5 of 5 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  sdc          26 of 26 items passed, 2353 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` and found every
figure within 2%; the layout is byte for byte the one that the record came
from. The own checks that followed in ``make signoff``:

.. code-block:: text

   reset simulation passed: 185 core cycles out of reset
   scan trace: 0 of 16 chains differ from the stitching report
   scan shift simulation passed on 16 chains
   every target met

``make scan-enable``, ``make buffer-census`` and ``make handoff`` ran after
them and passed. The whole command took 51 minutes, 40 of them in the
sign-off run.

The run of the sign-off command with ``--release`` on the same build, right
after ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 737 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  sdc          26 of 26 items passed, 2013 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars let nothing stay open. The one row of ``signoff/pending``,
the interleaver delay of 141.05 ns against 140 ns, is a figure of the
specification that no sign-off check judges, so it does not hold the release
open; it stays listed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``r04_signoff``
     - This run
   * - Die
     - 133.866 x 267.732 um (35,840 um2)
     - 132.516 x 265.032 um (35,121 um2)
   * - Utilisation (cells, taps and macros over the core)
     - 53.15%
     - 53.00%
   * - Placed cells besides taps and fill
     - 67,476
     - 62,896
   * - Setup slack at SS, functional and shift (ps)
     - +66.4, +173.4
     - +63.0, +93.0
   * - Hold slack at FF (ps)
     - +7.9
     - +6.2
   * - Static drop (worse rail)
     - 2.80%
     - 1.16%
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Power at the workload
     - 130.5 mW
     - 128.8 mW
   * - Line throughput, interleaver delay, bypass latency
     - 453.77 Gb/s, 141.05 ns, 9 cycles
     - 453.77 Gb/s, 141.05 ns, 9 cycles
   * - Line and branch coverage, mutants caught
     - 98.1%, 98.1%, 28 of 30 and 20 of 20
     - 98.1%, 98.1%, 28 of 30 and 20 of 20

Changes since run record ``r04_signoff``
----------------------------------------

The changes answer a review of the signed-off block. The RTL is unchanged.

* Scan chains: two for each lane clock and eight for ``cclk``, each inside one
  clock domain, cut into compact regions after global placement and put in
  clock-leaf order after the trees are built (``flow/scan_stitch.tcl``,
  ``flow/scan_order.tcl``).
* Buffers: a census of every inserted buffer by cause
  (``make buffer-census``); the macro clock buffers move up their trees as far
  as the skew target allows; the HB delay cells serve hold repair; the placer
  no longer repairs nets before cells have legal places; ``scan_en`` is
  repaired for slew with its case constant lifted.
* ECO: hold is repaired to 0 ps at the ends that miss, and nowhere else.
* Power grid: every register file has six M5 strap pairs and one M7 pair of
  its own.
* Outline: the core is sized for 53% with the measured growth of 1.09, and
  the die must fit the 35,900 um2 outline frozen at RTL freeze.
* Hand-off: the SDC views count budgets from an undriven clock port, the
  Liberty session drops every driving cell, and ``make handoff`` gathers the
  views with the Gray pointer table.
* Clock tree and Gray pointer placement are described as built. No script
  places a clock trunk or a synchroniser's first stage, and the documents no
  longer say so.

Trial layouts
-------------

Each change was first judged on a layout of its own, at four threads, with
sign-off's checks named below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - Scan chains in regions and on a Hilbert curve only
     - leaf changes along the chains 3,842 to 3,224, hold buffers on shift
       paths 1,121 to 1,075
     - location alone does not follow the tree's leaves, which overlap in
       space, so the chains are put in leaf order after the tree
   * - Scan chains in leaf order after the tree
     - leaf changes 485, hold buffers on shift paths 75; crossings,
       structure and slack pass
     - kept
   * - Buffer census fixes, macro clocks on early arrivals
     - ``cclk`` skew 100.9 ps, ``lclk0`` 91.1 ps, ``lclk1`` 92.0 ps
     - the macro buffers move on late arrivals and stop at 45 ps of the
       80 ps skew target, left for the routed wires
   * - Buffer census fixes, final form
     - inserted buffers 11,180 to 7,208; slack, electrical and clocks pass;
       98 ``scan_en`` pins over the slew limit before the ECO's repair
     - ``scan_en`` is repaired with its constant lifted after the tree too
   * - Register-file straps, four M5 pairs
     - drop 1.55% on VDD
     - six pairs
   * - Six M5 pairs with a 2 um halo
     - drop 1.39% on VDD, 1.85% on VSS; the halo cut the core's ``VSS`` M5
       strap beside each register file
     - no halo, and one M7 pair of its own
   * - Six M5 pairs and one M7 pair, no halo
     - drop 1.02% on VDD, 1.16% on VSS; grid, ir, power, routing, drc, slack
       and electrical pass
     - kept
   * - All changes in the frozen outline of 133.866 x 267.732 um
     - every target met but utilisation, 51.9% against 53% within a point;
       routed cells and taps 1.09 times the synthesised cells
     - the core is sized for 53% with the growth of 1.09, inside the frozen
       outline

Before and after
----------------

"Before" is the layout of run record ``r04_signoff`` (commit d0fb1c0),
"after" this run. Insertion delay, skew and the Gray table come from the
targets report, with the 5% derates and the extracted parasitics.

.. list-table:: Clock trees (ps)
   :header-rows: 1

   * - Clock
     - Insertion at SS, before
     - Insertion at SS, after
     - Insertion at FF, before
     - Insertion at FF, after
     - Skew at SS, before
     - Skew at SS, after
     - Skew at FF, before
     - Skew at FF, after
   * - ``cclk``
     - 273.4
     - 265.9
     - 157.8
     - 152.5
     - 63.3
     - 61.2
     - 40.1
     - 36.0
   * - ``lclk0``
     - 166.0
     - 156.7
     - 89.3
     - 87.1
     - 33.7
     - 51.0
     - 18.7
     - 30.8
   * - ``lclk1``
     - 163.0
     - 168.5
     - 88.7
     - 94.0
     - 33.3
     - 52.8
     - 20.4
     - 31.8
   * - ``lclk2``
     - 184.3
     - 160.4
     - 98.0
     - 86.5
     - 43.3
     - 31.5
     - 22.1
     - 16.9
   * - ``lclk3``
     - 171.8
     - 196.3
     - 91.8
     - 105.1
     - 32.0
     - 39.6
     - 17.4
     - 23.5

The lane clocks' skew rose where their register files' clock buffers moved up
the tree, which clocks the macros earlier than the flops by design, within
the 80 ps limit. The tree builder builds every tree from its pin; no script
places a trunk.

.. list-table:: Gray pointer buses (ps)
   :header-rows: 1

   * - Bus
     - SS spread, before
     - SS spread, after
     - SS delay, before
     - SS delay, after
     - FF spread, before
     - FF spread, after
     - FF delay, before
     - FF delay, after
   * - Write pointer 0
     - 53.9
     - 65.3
     - 123.2
     - 131.1
     - 23.8
     - 29.5
     - 56.7
     - 60.2
   * - Read pointer 0
     - 72.1
     - 69.3
     - 135.3
     - 136.8
     - 34.5
     - 32.7
     - 62.2
     - 62.8
   * - Write pointer 1
     - 52.9
     - 58.6
     - 118.6
     - 127.8
     - 24.0
     - 25.1
     - 54.6
     - 58.5
   * - Read pointer 1
     - 71.9
     - 74.7
     - 138.7
     - 144.2
     - 34.3
     - 35.5
     - 63.6
     - 65.8
   * - Write pointer 2
     - 51.0
     - 68.9
     - 116.7
     - 137.8
     - 23.4
     - 29.8
     - 53.7
     - 63.0
   * - Read pointer 2
     - 77.9
     - 76.7
     - 135.9
     - 142.9
     - 34.3
     - 35.6
     - 62.5
     - 65.1
   * - Write pointer 3
     - 54.1
     - 67.3
     - 124.0
     - 134.7
     - 23.7
     - 29.3
     - 57.1
     - 61.3
   * - Read pointer 3
     - 83.2
     - 72.1
     - 140.1
     - 143.3
     - 36.3
     - 34.2
     - 64.8
     - 65.8

The bounds are 250 ps of spread and 600 ps of delay. Timing-driven placement
under the 600 ps maximum delay of each crossing keeps the buses short; no
script places the first stages.

.. list-table:: ECO, scan, buffers, drop and scan enable
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ECO hold repair margin
     - -10 ps
     - 0 ps, only at ends that miss
   * - Hold ends below 0 ps at FF after the ECO
     - none
     - none (the ECO found none and changed nothing)
   * - Scan chains, flops
     - 4 of 1,589 (``lclk``), 12 of 660 (``cclk``)
     - 8 of 794 or 795 (``lclk``), 8 of 990 (``cclk``)
   * - Longest chain over the mean of 892
     - 1.78
     - 1.11
   * - Hold buffers on shift paths (census)
     - 1,008
     - 71
   * - Inserted buffers (census)
     - 11,180
     - 6,364
   * - Static drop by sign-off, ``VDD``
     - 2.80% (19.6 mV), register files
     - 0.91% (6.4 mV), ``u_buffer0.u_sram_hi``
   * - Static drop by sign-off, ``VSS``
     - 2.58% (18.1 mV), register files
     - 1.16% (8.1 mV), ``u_buffer3.u_sram_lo``
   * - Static drop by the flow, ``VDD``, ``VSS``
     - 2.85%, 1.56% (script of that run)
     - 2.02%, 2.17% (SS, default activity)
   * - ``scan_en`` latest arrival at SS, ``cclk``
     - 1,361 ps
     - 1,824 ps
   * - ``scan_en`` settled before a capture edge, held after a shift edge
     - 1.36 ns, 0.17 ns
     - 1.83 ns, 0.16 ns
   * - Utilisation, placed cells
     - 53.2%, 67,476
     - 53.0%, 62,896
   * - Setup at SS, hold at FF (sign-off)
     - +66.4 ps, +7.9 ps
     - +63.0 ps, +6.2 ps

The flow's own drop check now counts each macro's Liberty power at the
workload with the specification's figure, as sign-off does, but runs at SS
with default activity. The ``scan_en`` window widened because the enable is
now repaired for slew with its case constant lifted, which sign-off's slew
limit asks for, and repair builds a string of buffers; a designed tree is
listed as a weakness.

.. list-table:: Inserted buffers by cause (census)
   :header-rows: 1

   * - Cause
     - Before
     - After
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
   * - In all
     - 11,180
     - 6,364

Hand-off views read
-------------------

Each view of ``build/handoff/`` was read once.

.. list-table::
   :header-rows: 1

   * - View
     - What was read
   * - LEF
     - SIZE 132.516 BY 265.032. 1,747 pins: 824 on the west edge and 887 on
       the east edge on M4, 34 on the north edge on M5, none on the south
       edge, and ``VDD`` and ``VSS`` on M9. Obstructions on M1 to M9 and the
       threshold implant layers over the whole die.
   * - Liberty, SS (0.63 V)
     - ``host_data0[0]`` setup to ``lclk0`` -19.01 ps and hold 60.39 ps,
       ``cclk`` to ``line_data0[199]`` 421.76 ps; 871 setup, 871 hold and
       1,734 clock-to-output arcs
   * - Liberty, FF (0.77 V)
     - the same arcs at -17.96 ps, 41.00 ps and 227.19 ps, so the fast view
       carries the fast clock-to-output
   * - SDC, ``func``
     - ``cclk`` 881.5 ps with 26 ps and 10 ps of uncertainty, ``lclk0`` to
       ``lclk3`` 941 ps with 28 ps and 10 ps; ``host_data0[0]`` input
       471.1 ps late and 98.4 ps early, ``cfg_in_valid`` 679.6 ps and
       117.5 ps, ``line_data0[0]`` output 205.4 ps and -117.5 ps, all from
       the clock edge at the port
   * - SDC, ``shift``
     - every clock at 10,000 ps with 28 ps and 10 ps of uncertainty, and the
       same port budgets
   * - Netlist, SPEF, GDS
     - present in the hand-off folder with their checksums in
       ``manifest.txt``; sign-off read the GDS and netlist of the same
       database

Hold at the ports rose from 339 to 505 buffers. The first feedthrough stage
is clocked about 20 ps after the mean arrival that the port budgets count
from, with an early input delay of 0 ps, so every ``ft_in`` bit needs delay.
That class was not changed, because its cause lies in the budget and the tree
rather than in a flow setting.

Not run
-------

* No flat timing of a top with two copies, since there is no top. The
  integration notes leave a hold margin at the ports to the top.
* The bench at accumulation depths 2 to 4 (``make bench-depths``); the RTL is
  unchanged since it last passed at every depth.
* ``make scan-enable`` at FF; the window is given at SS.
* No other place-and-route or extraction tool was compared, and the macros
  have typical-only views, so macro timing, power and drop are estimates.
