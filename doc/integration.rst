Accentor-ILV integration notes
==============================

``accentor_ilv`` is a hard block of 132.516 x 265.032 um that sits between the
host SerDes to the west and the line transmitter to the east. It is sized for
53% utilisation and fits within the outline of 133.866 x 267.732 um frozen at
RTL freeze, so a top planned for that outline keeps its room. Each copy takes
its own four host lanes and hands two 200-bit line words per core cycle to the
line transmitter. A 416-bit receive-path bus passes through each copy from
east to west. The ports and registers are given in the Accentor-ILV interface,
and the floorplan in Accentor-ILV floorplan and clocking. The measured figures
below come from the routed block of run record ``r05_closure`` unless another
run is named.

Release 1.1
-----------

Release 1.1 adds lane identification by the unique marker bytes (Accentor-ILV
specification, Release 1.1) as a functional ECO on the routed release 1.0
database. It is signed off: commit 60f71cc, ``make signoff`` from a fresh
clone and ``signoff run --release`` on its configuration both gave SIGNOFF
PASS (run record ``r06_lane_id``, which gives the figures below). For the top
it changes the following:

* No port, pin, pin order or outline changes. The LEF of release 1.1 equals
  that of release 1.0 byte for byte, and the top keeps its floorplan and
  wiring.
* Software must load ``UNIQUE_MARKER_0`` to ``UNIQUE_MARKER_15`` in mode 0 and
  only then set ``CONTROL`` bit 2. A table write in mode 1 restarts alignment.
  With bit 2 clear, the block behaves as release 1.0.
* In mode 1 bring-up takes one marker period longer (about 105 us at the
  default spacing), and a marker with a bit error in its unique bytes costs one
  attempt.
* The timing views, the SPEF and the netlist change. The new logic is all on
  ``cclk``, and the release 1.0 cells on the port paths keep their places,
  but the ``cclk`` tree carries the new sinks, so the mean arrival that the
  port budgets count from rose: every ``cclk`` budget of the SDC views moves
  by 3.4 ps (early) and 6.4 ps (late), for example ``cfg_in_valid`` 686.0 ps
  late and 120.9 ps early, against 679.6 ps and 117.5 ps. The ``lclk1``
  budgets move by at most 0.5 ps and the other lane clocks' by at most
  0.1 ps. ``cclk`` insertion is 282.4 ps at SS and 163.1 ps at FF, and its
  skew 77.0 ps and 45.4 ps.
* The core scan chains 8 to 15 grow by the new flops, to 1,047 flops (1,043
  on chain 13), so a top that shifts them needs the new lengths; the
  lane-clock chains are unchanged.

``make signoff`` builds release 1.0 and then release 1.1, and ``make
eco-handoff`` writes the views of the ECO database into
``build/eco/handoff/``, with the same files and manifest as release 1.0.

Release 2.0
-----------

Release 2.0 builds the function of release 1.1 through the whole flow as the
block's next full build (Accentor-ILV floorplan and clocking, Release 2.0).
``make signoff-2`` lays it out under ``build/rel2/``, runs the sign-off of
``signoff/accentor_ilv_2.toml`` and writes the hand-off into
``build/rel2/handoff/``. The figures below come from the build of commit
c6e59cd and the hand-off that it wrote, which run record ``r07_release_2``
records together with its sign-off. For the top it changes the following:

* The ports, their function, the registers and the software sequence of
  release 1.1 stay as they are.
* The outline grows from 132.516 x 265.032 um to 133.758 x 267.516 um
  (35,782 um2), which still fits within the outline frozen at RTL freeze.
* Every pin keeps its edge, layer, shape and order, and lies at the same share
  of its edge as in release 1.0, on the nearest track (Pins of release 2.0,
  below).
* Every view is new: the GDS, netlist and SPEF of the new layout, the LEF
  with the new outline and pins, and Liberty and SDC views with the new clock
  arrivals. The hand-off adds a list of the spare cells.
* The Liberty views keep the pins and timing arcs of release 1.1, and the
  budgets of the SDC views move with the clock arrivals, by at most 27.1 ps
  (Clocks of release 2.0, below).
* The scan chains change in length, and the capture window of ``scan_en`` is
  far shorter than in release 1.0 (Scan of release 2.0, below).

Pins of release 2.0
~~~~~~~~~~~~~~~~~~~

The pin script places each pin at the place of release 1.0 (Pins, below)
scaled by the ratio of the two outlines along its edge, on the nearest track
of its layer. In the LEF of the hand-off every pin lies within 0.024 um of its
scaled place. The pins on the east edge move east with it by 1.242 um, and
those on the north edge move north by 2.484 um. The positions below are pin
centres, read from that LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
   * - West
     - ``ft_out[415:0]``
     - y = 1.404 to 265.932, bit k at the height of ``ft_in[k]``
   * - West
     - ``host_data0`` to ``host_data3``
     - y = 1.500 to 67.164, 67.788 to 133.452, 134.076 to 199.596 and
       200.412 to 266.028
   * - West
     - ``lclk0`` to ``lclk3``
     - y = 34.044, 100.284, 166.572 and 232.908
   * - West
     - ``lane_rst_n0`` to ``lane_rst_n3``
     - y = 34.668, 100.956, 167.244 and 233.532
   * - East
     - ``ft_in[415:0]``
     - y = 1.404 to 265.932
   * - East
     - ``line_data0[199:0]``
     - y = 1.308 to 121.308
   * - East
     - ``cfg_in_data[31:0]``
     - y = 121.740 to 132.348
   * - East
     - ``cfg_in_valid``, ``cfg_in_ready``, ``core_rst_n``, ``cclk``,
       ``line_valid``, ``cfg_out_ready``, ``cfg_out_valid``
     - y = 132.636, 133.020, 133.452, 133.692, 134.076, 134.364 and 134.748
   * - East
     - ``cfg_out_data[31:0]``
     - y = 135.036 to 145.596
   * - East
     - ``line_data1[199:0]``
     - y = 146.172 to 266.028
   * - North
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 3.036 to 130.716, chain by chain from the west
   * - North
     - ``scan_en``, ``scan_mode``
     - x = 64.956 and 68.796

The largest move along an edge is 2.448 um, at the north ends of the west and
east edges (``host_data3[99:92]`` and ``ft_out[415:408]`` on the west,
``line_data1[199:191]`` and ``ft_in[415:408]`` on the east), and 1.200 um at
the east end of the north edge (``scan_in[15]`` and ``scan_out[15]``).
Neighbouring feedthrough bits lie 0.624 to 0.720 um apart.

The ``VDD`` and ``VSS`` straps on M9 keep their number, width and x positions
(Power, below) and run from y = 1.071 to 266.229 um.

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.0, with the macros clocked 45 ps early at
SS. Each spare flop is a sink of the tree of the unit that it serves.

.. list-table:: Clock trees of release 2.0 (targets report, run record ``r07_release_2``)
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``cclk``
     - 276.4
     - 67.8
     - 160.1
     - 42.0
   * - ``lclk0``
     - 162.4
     - 31.2
     - 87.0
     - 16.2
   * - ``lclk1``
     - 150.4
     - 30.7
     - 83.1
     - 17.9
   * - ``lclk2``
     - 155.9
     - 48.8
     - 86.7
     - 29.5
   * - ``lclk3``
     - 168.4
     - 36.3
     - 90.7
     - 19.6

The SDC views count every port budget from the mean arrival of its clock at
the port registers, with the clock pins undriven (Clocks, below). They carry
the late budgets at SS and the early ones at FF. The table gives these
arrivals and their change from the views of release 1.1. Every budget of one
clock moves by the same amount, for example ``cfg_in_valid`` reads 684.0 ps
late and 120.0 ps early, against 686.0 ps and 120.9 ps in release 1.1.

.. list-table:: Mean arrivals in the SDC views of release 2.0
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Change from release 1.1 (ps)
     - Mean arrival at FF (ps)
     - Change from release 1.1 (ps)
   * - ``cclk``
     - 199.0
     - -2.0
     - 120.0
     - -0.9
   * - ``lclk0``
     - 94.0
     - -2.1
     - 57.4
     - -1.0
   * - ``lclk1``
     - 92.5
     - -4.8
     - 56.3
     - -3.7
   * - ``lclk2``
     - 95.5
     - +4.9
     - 58.2
     - +2.3
   * - ``lclk3``
     - 96.1
     - -27.1
     - 58.7
     - -14.1

A top that clocks its registers facing the block at the arrivals of release
1.1 must move them by these amounts, or the difference comes out of its share
of the path. The ``lclk3`` budgets move most, because that tree now reaches
its port registers 27.1 ps earlier at SS.

The Gray pointer buses read at most 88.3 ps of spread and 151.5 ps of delay at
SS and 40.9 ps and 69.7 ps at FF, all on read pointer 2, and the table of the
hand-off marks all eight met.

Scan of release 2.0
~~~~~~~~~~~~~~~~~~~

The block holds 14,727 scan flops in 16 chains, and the 52 clock gates take
``scan_en`` as their test enable. The scan shift simulation of the build
traced every chain with the lengths and polarities below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 and 1
     - ``lclk0``
     - 794 and 795
     - true on chain 0, inverted on chain 1
   * - 2 and 3
     - ``lclk1``
     - 794 and 795
     - true on chain 2, inverted on chain 3
   * - 4 and 5
     - ``lclk2``
     - 795 and 794
     - inverted on chain 4, true on chain 5
   * - 6 and 7
     - ``lclk3``
     - 795 and 794
     - inverted on chain 6, true on chain 7
   * - 8 to 12
     - ``cclk``
     - 1,046 each
     - true
   * - 13 to 15
     - ``cclk``
     - 1,047 each
     - inverted

A full load takes 1,047 shifts, 10.5 us at 100 MHz.

``scan_en`` reaches every SE pin through a designed buffer tree (Accentor-ILV
floorplan and clocking, Scan enable of release 2.0), in place of the string
that repair built in release 1.0. ``make scan-enable`` measures it as for
release 1.0 (Scan enable, below), and the table below gives its figures in
shift mode. The functional constraints give the same arrivals and a
``cclk`` window 2 ps shorter.

.. list-table:: ``scan_en`` in shift mode at SS (run record ``r07_release_2``)
   :header-rows: 1

   * - Domain
     - Scan flops
     - Clock gates
     - ``scan_en`` latest (ps)
     - ``scan_en`` earliest (ps)
     - Clock insertion (ps)
     - Settled before the edge (ps)
     - Held after the edge (ps)
   * - ``cclk``
     - 8,371
     - 52
     - 375.6
     - 264.9
     - 89.6 to 226.7
     - 370.1
     - -27.3
   * - ``lclk0``
     - 1,589
     - 0
     - 353.1
     - 277.4
     - 82.8 to 106.0
     - 366.4
     - -154.9
   * - ``lclk1``
     - 1,589
     - 0
     - 342.5
     - 261.6
     - 81.1 to 105.2
     - 363.0
     - -140.2
   * - ``lclk2``
     - 1,589
     - 0
     - 347.8
     - 268.5
     - 82.9 to 108.5
     - 362.5
     - -144.9
   * - ``lclk3``
     - 1,589
     - 0
     - 347.3
     - 276.1
     - 84.2 to 111.3
     - 363.0
     - -153.5

The top must therefore change ``scan_en`` at the block's port at least 0.38 ns
before the first capture edge and no earlier than 0.02 ns before the last
shift edge, measured from those edges at the clock ports. The same window
applies on the way back. The lane clocks alone need 0.37 ns before the edge
and allow a change 0.14 ns before it. Any skew of the top between ``scan_en``
and the clock ports adds to both figures. The capture edge must come at least
0.35 ns after the last shift edge, less than half a ``cclk`` cycle at the
functional period (881.5 ps). The latest arrival is at the SE pin of
``u_encoder0.codeword[70]``, the settling figure comes from the clock gate
``u_interleaver0.g_path[0].u_current_gate.u_icg``, and the hold figure from
``u_deskew.lookup_valid[4]``.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block carries spare cells and their tie cells for metal-only changes
inside it (Accentor-ILV floorplan and clocking, Spare cells of release 2.0),
all named ``spare_*``. They connect to no port. ``make handoff`` writes
``spare_cells.txt`` from the final DEF into the hand-off, and the manifest
lists it with its checksum. The list gives the count of each master and then
every spare and tie cell with its master, lower-left corner in um,
orientation and, for a flop, its clock.

The list holds 432 cells in 36 groups, ``spare_00`` to ``spare_35``, each
with the same twelve cells.

.. list-table::
   :header-rows: 1

   * - Master
     - Cells in each group
     - Cells in the block
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 36
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 36
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 36
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 72
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 72
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 36
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 36
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 36
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 36
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 36

Every spare flop has a clock: 21 on ``cclk``, 4 on ``lclk0``, 3 on
``lclk1``, 3 on ``lclk2`` and 5 on ``lclk3``. The netlist view clocks each of
them from the same tree as the list names.

Views read
~~~~~~~~~~

Each view of the hand-off was read with the open tools as a top reads it and
compared with the same view of release 1.1. Every read ran without an error.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Result
   * - LEF
     - ``read_lef`` in OpenROAD, after the ASAP7 technology LEF
     - One ``CLASS BLOCK`` macro of 133.758 x 267.516 um with 1,747 pins:
       1,711 signal pins on M4 and 34 on M5, and ``VDD`` and ``VSS`` as
       twelve M9 straps each. Obstructions cover M1 to M9. Names,
       directions, edges, layers, shapes and the order on every edge equal
       those of release 1.1.
   * - Liberty, slow and fast
     - ``read_liberty`` in OpenSTA
     - Cell ``accentor_ilv`` with the 1,745 signal pins and the 3,496 timing
       arc sets of release 1.1 at each corner (871 setup and 871 hold
       checks, 1,734 clock-to-output arcs, and a minimum period, a pulse
       width and both clock-tree paths on each clock). At SS the ``cclk``
       tree path is 224.4 ps at zero slew (230.2 ps in release 1.1) and its
       minimum period 818.4 ps (860.3 ps).
   * - Netlist and SPEF
     - ``read_verilog``, ``link_design`` and ``read_spef`` in OpenSTA, with
       the ASAP7 SS and FF Liberty of the flow and the macro Liberty
     - 63,898 instances (12 macros and 14,853 flops), 66,571 nets and 1,745
       ports. Every connected driver has parasitics. The 847 drivers without
       them drive nothing: 407 half-adder ``CON`` outputs, the 360 outputs
       of the spare cells and 80 unused macro read bits.
   * - SDC, functional
     - ``read_sdc`` on the linked netlist and SPEF
     - Five clocks, ``cclk`` at 881.5 ps and the lane clocks at 941 ps, and
       no unconstrained endpoint. The worst setup slack is 68.9 ps at SS
       and the worst hold slack 11.1 ps at FF.
   * - SDC, scan shift
     - ``read_sdc`` on the linked netlist and SPEF
     - Five clocks at 10 ns. 3,952 endpoints are unconstrained (below).
   * - GDS
     - KLayout in batch mode
     - One top cell ``accentor_ilv`` with a bounding box of 133.758 x
       267.516 um from the origin, 253 cells and 43 layer and datatype
       pairs. Pin shapes and labels lie on M4, M5 and M9, and
       ``fakeram7_64x256`` and ``fakeregfile_64x64`` are empty cells.
   * - Spare list
     - count of each master and of the clocks of the flops
     - As given in Spare cells of release 2.0, above.
   * - Gray pointer table
     - reading of the table
     - Eight buses, all met, equal to the targets report.

Two results concern a top that times the block from these views, and release
1.1's views show both. The SDC views carry one early budget per port, taken at
FF, so a hold check at SS with them fails on 20 bits of ``ft_in`` at the
feedthrough's east stage, by up to 14.4 ps (158 endpoints and 31.9 ps for
release 1.1). Hold must therefore be checked at FF with these views, where it
holds. The block's own constraints count the budgets from a register clock pin
at each corner. In the shift view, OpenSTA passes only the falling clock edge
through an ``ICGx1`` whose test enable is held at 1, so the 3,952 endpoints
that depend on a gated clock count as unconstrained. With that constant
removed, only the SE pins stay unconstrained.

Not yet measured
~~~~~~~~~~~~~~~~

The sign-off slack, the mean arrivals at the port registers with a driver on
each clock pin, the crossing count, the power and the static drop of release
2.0 come from the sign-off of ``accentor_ilv_2`` in run record
``r07_release_2`` and are not repeated here. The flow's own report of the
final database gives +55.7 ps of setup and +13.5 ps of hold over both corners.

Release 2.1
-----------

Release 2.1 adds the read-only ``REVISION`` register at 0x0E, which reads
0x00000201 (Accentor-ILV interface, Registers). Software that reads 0 there
has release 1.0, 1.1 or 2.0, and still tells release 1.0 apart by writing and
reading back ``CONTROL`` bit 2. The register is a metal-only change of the
routed release 2.0 database (Accentor-ILV floorplan and clocking, Release
2.1). ``make signoff-2-1`` builds it under ``build/rel21/`` from a release 2.0
build, runs the sign-off of ``signoff/accentor_ilv_2_1.toml`` and writes the
hand-off into ``build/rel21/handoff/``. For the top it changes the following:

* The ports, pins, outline, macros, cells and supply grid of release 2.0 stay
  as they are. The LEF view has the pins, shapes and obstructions of release
  2.0's and lists ``VDD`` and ``VSS`` first.
* The GDS differs from release 2.0's on M1 to M4 and V1 to V3 only, the masks
  that a metal-only revision cuts. M5 to M9 and V4 to V8 are as in release
  2.0.
* The netlist and SPEF are new. Nine spare gates are connected, and the
  spare list of the hand-off (``spare_cells.txt``) marks the twelve cells
  taken, ties included, and gives what each group that gave any keeps.
* The Liberty views keep the pins and arcs of release 2.0. Their figures move
  by fractions of a picosecond, because the new wires couple to neighbouring
  nets.
* The SDC views are written in a new form (below), which fixes three faults of
  the views of releases 1.0 to 2.0.

SDC views of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 one SDC view for each mode serves both corners. The late port
budgets still count from the mean register clock arrival at SS. The early ones
take the larger figure of SS and FF, so every input's early budget counts from
the SS arrival. The top must therefore hold ``cclk`` inputs 79.0 ps longer at
FF than the views of release 2.0 asked, and lane clock inputs 36.2 to 37.4 ps
longer. Driving cells name no library, so the view reads with the Liberty of
either corner. In the shift view ``scan_en`` is held at 1 at the scan flops
and buffers but not at the 52 clock gates, because OpenSTA passes only the
falling edge through an ASAP7 ICG cell whose test enable is a constant 1. The
gates' SE pins are the only unconstrained endpoints, and each is listed with
its reason at the head of the view. The change of ``scan_en`` around capture
stays bounded by the window in Scan of release 2.0.

``make views-read`` reads both views as a top does, with the netlist and SPEF
views and one corner's Liberty in OpenSTA, and fails on an unconstrained
endpoint that the view gives no reason for or on negative slack. On the views
of release 2.1 it read:

.. list-table:: Reading of the SDC views of release 2.1 (ps)
   :header-rows: 1

   * - View and corner
     - Worst setup
     - Worst hold
     - Unconstrained endpoints
   * - ``func`` at SS
     - +68.92
     - +41.69
     - 0
   * - ``func`` at FF
     - +130.00
     - +13.42
     - 0
   * - ``shift`` at SS
     - +127.54
     - +41.69
     - 52, each with its reason
   * - ``shift`` at FF
     - +379.70
     - +13.42
     - 52, each with its reason

The views of releases 1.0, 1.1 and 2.0 are written as they were delivered
(``VIEW_FIXES`` empty) and keep three faults. A hold check at SS with them
fails on 20 bits of ``ft_in`` by up to 14.4 ps (release 2.0). In the shift
view, 3,952 endpoints behind the clock gates are unconstrained. And every
``set_driving_cell`` names the SS library, so OpenSTA stops reading the view at
FF at that line (line 6,274 of release 2.0's ``func`` view) and reads neither
the driving cells nor the case analysis nor the derates after it. The FF hold
figure that Views read gives for release 2.0 (+11.1 ps) cannot have come from
the view as delivered, and a top must remove the library names to read those
views at FF.

Release 3.0
-----------

Release 3.0 is the release 2.1 function built afresh into release 2.0's
outline, with the clocks of idle memories and held register groups stopped
(Accentor-ILV specification, Release 3.0). ``REVISION`` reads 0x00000300.
``make signoff-3`` builds it under ``build/rel3/``, runs the sign-off of
``signoff/accentor_ilv_3.toml`` and writes the hand-off into
``build/rel3/handoff/``. For the top it changes the following:

* The outline, ports, pins and pin order are release 2.0's, and the sign-off's
  frozen table compares them with release 2.0's final DEF. The LEF view has
  release 2.0's pins and outline.
* The GDS, netlist and SPEF are new, from a new placement. The spare list
  gives the 360 spare cells and 72 ties on release 2.0's grid, each at its new
  place.
* The Liberty views have release 2.0's pins and arcs, with new figures.
* The SDC views keep release 2.1's form (one view per mode for both corners,
  no library in the driving cells, ``scan_en`` held at the scan flops). Their
  port budgets count from each clock's mean register arrival, which moves by
  at most 2.4 ps from release 2.0's for ``cclk``, ``lclk0``, ``lclk1`` and
  ``lclk3``. ``lclk2``'s lies 6.3 ps later at SS and 3.2 ps later at FF, so
  the budgets of ``host_data2`` move by that much (Accentor-ILV floorplan and
  clocking, Release 3.0 as built).
* The block draws less power, so its supply current and drop fall (below).

.. list-table:: Mean register clock arrival from which the views count (ps)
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

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off's power check at the typical corner with
the workload's activity: the steady window from 1538.336 ns to the end of the
run, and the whole run. They rest on the memories' typical-only views and the
specification's fixed memory powers, so they are estimates. Those views charge
an energy on every edge of a memory clock pin, whatever the enables do, so a
stopped memory clock is where they show the saving. A compiled memory would
show part of it through its own enable.

.. list-table:: Power by the sign-off's classes (mW, estimates)
   :header-rows: 1

   * - Class
     - Release 2.1, steady window
     - Release 3.0, steady window
     - Release 2.1, whole run
     - Release 3.0, whole run
   * - Clock network
     - 8.30
     - 8.04
     - 8.31
     - 8.04
   * - Sequential
     - 26.48
     - 25.84
     - 25.87
     - 25.25
   * - Combinational
     - 15.64
     - 15.05
     - 14.10
     - 13.61
   * - Memories (views and the specification's fixed figures)
     - 81.12
     - 73.73
     - 81.07
     - 72.00
   * - Internal
     - 89.88
     - 81.39
     - 89.05
     - 78.95
   * - Switching
     - 20.49
     - 20.09
     - 19.12
     - 18.79
   * - Leakage
     - 1.57
     - 1.56
     - 1.57
     - 1.56
   * - Total
     - 131.53
     - 122.65 (6.8% less)
     - 129.35
     - 118.90 (8.1% less)

The drop runs of release 3.0's database read 2.14% on ``VDD`` and 2.19% on
``VSS`` at the flow's default activity with the strap feed (release 2.1:
2.89% and 3.05%), and 1.21% and 1.69% at the workload's activity; with bumps
of 20 um at a 40 um pitch, 2.30% and 2.61% at default activity (``make
rel3-checks``; estimates).

SDC views of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

The views keep release 2.1's form. The shift view leaves 74 clock-gate test
enables unconstrained, each with its reason: release 2.1's 52 and the 22 new
gates. ``make rel3-checks`` read them as a top does:

.. list-table:: Reading of the SDC views of release 3.0 (ps)
   :header-rows: 1

   * - View and corner
     - Worst setup
     - Worst hold
     - Unconstrained endpoints
   * - ``func`` at SS
     - +48.36
     - +26.32
     - 0
   * - ``func`` at FF
     - +141.05
     - +9.44
     - 0
   * - ``shift`` at SS
     - +110.18
     - +26.32
     - 74, each with its reason
   * - ``shift`` at FF
     - +377.98
     - +9.44
     - 74, each with its reason

Release 3.1
-----------

Release 3.1 is release 3.0 with three faults of its RTL mended
(Accentor-ILV specification, Release 3.1), built as a functional ECO on the
routed release 3.0 database. ``REVISION`` reads 0x00000300 as in release 3.0,
so software cannot tell the two apart by that register. ``make signoff-3-1``
builds it under ``build/rel31/``, runs the sign-off of
``signoff/accentor_ilv_3_1.toml`` and writes the hand-off into
``build/rel31/handoff/``. For the top it changes the following:

* The outline, ports, pins and pin order, the clock trees and every placed
  cell of release 3.0 but the 247 that the change replaced and 3 that moved
  are release 3.0's, and the sign-off's frozen table compares them with
  release 3.0's final DEF. The LEF view is release 3.0's.
* The GDS, netlist and SPEF are new, with 462 cells added, 247 removed and 36
  resized. The spare cells are release 3.0's, none taken.
* The Liberty and SDC views keep release 3.0's pins, arcs and form, with new
  figures. The mean register arrivals from which the views count their port
  budgets move by at most 0.3 ps at SS and 0.2 ps at FF from release 3.0's.
* At the ports, three behaviours change. Mode 1 aligns within its bring-up
  time at every legal skew and spacing, where release 3.0 never aligned at
  some spacings (1,176 to 1,204 symbols at 43 ns of skew, for one). A lane
  whose markers move by a few bits relocks one spacing after the first moved
  marker that Hunt takes, where release 3.0 could take a period more.
  ``STATUS`` shows a lane in reset as unlocked, also while its clock is
  stopped. Software written for release 3.0 needs no change.

The views read as a top reads them (``make rel31-checks``):

.. list-table:: Reading of the SDC views of release 3.1 (ps)
   :header-rows: 1

   * - View and corner
     - Worst setup
     - Worst hold
     - Unconstrained endpoints
   * - ``func`` at SS
     - +57.00
     - +26.32
     - 0
   * - ``func`` at FF
     - +140.80
     - +9.44
     - 0
   * - ``shift`` at SS
     - +109.78
     - +26.32
     - 75, each with its reason
   * - ``shift`` at FF
     - +377.81
     - +9.44
     - 75, each with its reason

The shift view's 75th unconstrained end is the test enable of the new clock
gate. The drop runs read 2.15% on ``VDD`` and 2.20% on ``VSS`` at the flow's
default activity with the strap feed, 1.21% and 1.69% at the workload's
activity, and 2.31% and 2.62% at default activity with bumps (estimates).
The block draws 122.70 mW in the workload's steady window and 118.95 mW over
the whole run (release 3.0: 122.65 and 118.90 mW), estimates on the memories'
typical-only views. The distance count's clock gate stays closed in steady
traffic.

Hand-off views
--------------

Every view is built by its own target of the Makefile into ``build/views/``
from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Target
     - Source
   * - GDS
     - ``accentor_ilv.gds``
     - ``view-gds``
     - final layout merged with the standard cells
   * - LEF
     - ``accentor_ilv.lef``
     - ``view-lef``
     - abstract of the routed database with the outline, pins, supply pins and
       obstructions
   * - Liberty, slow
     - ``accentor_ilv_slow.lib``
     - ``view-lib``
     - timing model at SS, 0.63 V, 100 C with extracted parasitics
   * - Liberty, fast
     - ``accentor_ilv_fast.lib``
     - ``view-lib``
     - timing model at FF, 0.77 V, 0 C with extracted parasitics
   * - Netlist
     - ``accentor_ilv.v``
     - ``view-netlist``
     - routed netlist with the scan chains stitched
   * - SPEF
     - ``accentor_ilv.spef``
     - ``view-spef``
     - parasitics extracted from the routed database
   * - SDC, functional
     - ``accentor_ilv_func.sdc``
     - ``view-sdc``
     - the ``func`` constraints as read after the clock tree
   * - SDC, scan shift
     - ``accentor_ilv_shift.sdc``
     - ``view-sdc``
     - the ``shift`` constraints as read after the clock tree

The kit has no layout for the twelve macros, so the GDS holds
``fakeregfile_64x64`` and ``fakeram7_64x256`` as empty cells under their own
names. Each Liberty view is written in a session that loads its corner alone,
from the ``func`` constraints with every driving cell dropped, because the top
times its own drivers into the pins. The ``shift`` mode is timed at the top
from the netlist, the SPEF and the shift SDC. ASAP7 has one set of extraction
rules, so one SPEF serves both corners. The SDC views carry their port delays
as numbers from the clock edge at the clock port, with the clock ports left
undriven, so they read without the block's own scripts and no budget counts a
clock driver. Their crossing exceptions name the synchroniser cells of the
netlist view.

``make handoff`` copies the views and the Gray pointer table (Gray pointer
buses, below) of one routed database into ``build/handoff/``, with a manifest
that names the database, the commit of the scripts and the checksum of every
file.

Placement of the copies
-----------------------

The DSP carries two copies, one for each 400G flow, and both sit between the
host SerDes and the line transmitter. Both copies keep the host lanes on the
west edge and the line words on the east edge, so each is placed unrotated or
mirrored about its horizontal axis. A mirrored copy has line word 0 in its
north half and its scan ports on its south edge. The block uses M2 to M7 for
signals and M8 and M9 for its power mesh, and its LEF obstructs every routing
layer from M1 to M9, so the top routes no signal across it.

The two copies are identical and both return 0x41494C56 from ``ID``. Each
copy has its own configuration stream, resets and scan ports, and the top
tells them apart by these connections.

Pins
----

Every signal pin is a shape 0.024 um wide and 0.096 um long at the die edge,
on M4 on the west and east edges and on M5 on the north edge, with a free
track between neighbouring pins. The positions below are pin centres (routed
DEF of run record ``r05_closure``). The pin script ``flow/pins.tcl`` places
them from the port table, so a rebuilt block keeps them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - West
     - M4
     - ``ft_out[415:0]``
     - 416
     - y = 1.404 to 263.484, bit k at the height of ``ft_in[k]``
   * - West
     - M4
     - ``host_data0`` to ``host_data3``
     - 400
     - y = 1.500 to 66.540, 67.164 to 132.204, 132.828 to 197.724 and
       198.540 to 263.580
   * - West
     - M4
     - ``lclk0`` to ``lclk3``
     - 4
     - y = 33.708, 99.372, 165.036 and 230.748
   * - West
     - M4
     - ``lane_rst_n0`` to ``lane_rst_n3``
     - 4
     - y = 34.332, 99.996, 165.708 and 231.372
   * - East
     - M4
     - ``ft_in[415:0]``
     - 416
     - y = 1.404 to 263.484
   * - East
     - M4
     - ``line_data0[199:0]``
     - 200
     - y = 1.308 to 120.204
   * - East
     - M4
     - ``cfg_in_data[31:0]``
     - 32
     - y = 120.588 to 131.100
   * - East
     - M4
     - ``cfg_in_valid``, ``cfg_in_ready``, ``core_rst_n``, ``cclk``,
       ``line_valid``, ``cfg_out_ready``, ``cfg_out_valid``
     - 7
     - y = 131.388, 131.772, 132.204, 132.444, 132.828, 133.116 and 133.500
   * - East
     - M4
     - ``cfg_out_data[31:0]``
     - 32
     - y = 133.788 to 144.252
   * - East
     - M4
     - ``line_data1[199:0]``
     - 200
     - y = 144.828 to 263.580
   * - North
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - x = 2.988 to 129.516, chain by chain from the west
   * - North
     - M5
     - ``scan_en``, ``scan_mode``
     - 2
     - x = 64.332 and 68.172

The feedthrough pins share the west and east edges with the host and line
pins. Bit k of ``ft_in`` and ``ft_out`` lies at the same height on both edges,
0.62 to 0.67 um from its neighbours, so the top can run the receive-path bus
straight up to the block on both sides.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Setup, hold uncertainty
   * - ``cclk``
     - east, mid-height
     - 881.5 ps (1.134375 GHz)
     - line PLL
     - 26 ps, 10 ps
   * - ``lclk0`` to ``lclk3``
     - west, band i
     - 941 ps (1.0625 GHz)
     - recovered clock of host lane i
     - 28 ps, 10 ps

The five clocks of a copy are mutually asynchronous, and the top's constraints
must treat them so. The block bounds its own crossings. ``cclk`` must still
run at exactly 363/340 of the host lane clock in frequency, because every
elastic buffer is read in 340 of every 363 core cycles. A frequency offset
drifts the buffers until an over- or underflow sets an error and restarts
alignment.

Port budgets count from the mean arrival of the clock at the block's port
registers, not from the clock pin (``at_mean_arrival`` in the constraints). The
top's registers that face the block must therefore be clocked at that arrival,
or the difference comes out of the top's share of the path. The mean arrivals
come from sign-off and the insertion and skew from the targets report, both
with the 5% derates and the extracted parasitics (run record ``r05_closure``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at port registers, SS (ps)
     - Mean arrival at port registers, FF (ps)
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
   * - ``cclk``
     - 232.3
     - 133.8
     - 265.9
     - 152.5
     - 61.2
     - 36.0
   * - ``lclk0``
     - 140.4
     - 76.8
     - 156.7
     - 87.1
     - 51.0
     - 30.8
   * - ``lclk1``
     - 148.7
     - 80.9
     - 168.5
     - 94.0
     - 52.8
     - 31.8
   * - ``lclk2``
     - 142.8
     - 77.3
     - 160.4
     - 86.5
     - 31.5
     - 16.9
   * - ``lclk3``
     - 176.6
     - 93.7
     - 196.3
     - 105.1
     - 39.6
     - 23.5

Insertion is the latest arrival at a register or macro clock pin, and skew is
that arrival less the earliest one. The limits inside the block are 350 ps of
insertion and 80 ps of skew on every clock. Every port register lies within
10.0 ps of its clock's mean arrival at SS. The Liberty views carry the
insertion as minimum and maximum clock-tree paths on each clock pin.

Sign-off drives every input, the clock pins included, from a
``BUFx2_ASAP7_75t_R``, so its arrivals above include that driver. The SDC views
leave the clock pins undriven, so their budgets count from a mean arrival of
194.6 ps on ``cclk`` and 90.6 to 123.2 ps on the lane clocks at SS, and 117.5
and 55.8 to 72.8 ps at FF (SDC views of run record ``r05_closure``). The top
adds the delay of its own clock driver to these.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Synchroniser
     - Released
     - Clears
   * - ``core_rst_n``
     - ``u_core_reset``, on ``cclk``
     - two ``cclk`` edges after the pin rises
     - the read side, the interleavers and the registers, which return to
       their defaults
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - ``u_lane_reset0`` to ``u_lane_reset3``, on ``lclk`` i
     - two ``lclk`` i edges after the pin rises
     - front end i, which loses lock and ignores host words

Every reset is active low, asserted asynchronously and released through its
own synchroniser, so the top needs no timing relation between a reset and any
clock. A reset is released only while its clock runs. While ``scan_mode`` is 1
every synchroniser holds its reset released. The feedthrough has no reset and
runs through every reset of the block. What each reset alone does at the ports
is given in the Accentor-ILV interface, Resets.

Port budgets
------------

The block is timed with the external delays below, so the top must fit its own
path within them. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R``, and every output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
     - The top must
   * - ``host_data0`` to ``host_data3``
     - ``lclk`` i
     - input, 375 ps max, 40 ps min
     - deliver each bit between 40 and 375 ps after the clock
   * - ``line_data0``, ``line_data1``, ``line_valid``
     - ``cclk``
     - output, 400 ps
     - capture within 400 ps, its register's setup included
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - ``cclk``
     - input, 485 ps
     - deliver within 485 ps after the clock
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - ``cclk``
     - output, 485 ps
     - capture within 485 ps, its register's setup included
   * - ``ft_in``
     - ``cclk``
     - input, 440 ps
     - deliver within 440 ps after the clock
   * - ``ft_out``
     - ``cclk``
     - output, 440 ps
     - capture within 440 ps, its register's setup included

Every data port is registered inside the block. The assertion of
``core_rst_n`` reaches ``cfg_in_ready``, ``cfg_out_valid`` and ``line_valid``
at once through the core reset synchroniser, and ``scan_mode`` reaches them
through the same gate. No other path runs from an input to an output. The
scan ports are timed in the ``shift`` mode at 10 ns, with the delays of the
shift SDC.

Timing exceptions
-----------------

The exceptions below are in both modes' constraints (``constraints/func.sdc``
and ``constraints/shift.sdc``) and in the SDC views. A top that times the block
flat, from its netlist and SPEF, must keep every one of them. Each maximum
delay ignores clock latency, and each comes with its hold check removed.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Maximum delay
     - Reason
   * - ``core_rst_n``
     - ``u_core_reset.stage*``
     - 600 ps
     - asynchronous reset at the pin, released through its synchroniser, so
       removal is not checked
   * - ``lane_rst_n`` i
     - ``u_lane_reset`` i ``.stage*``
     - 600 ps
     - as above, one for each lane
   * - ``lclk`` i
     - first stage of each write-pointer synchroniser of buffer i
     - 600 ps
     - Gray pointer that changes one bit a row, and no phase relation between
       the clocks
   * - ``cclk``
     - first stage of each read-pointer synchroniser of buffer i
     - 600 ps
     - as above
   * - ``lclk`` i
     - first stage of each lane-status synchroniser of lane i in
       ``u_deskew``
     - 600 ps
     - locked, in reset, overflow and slip error, each synchronised alone
   * - ``lclk`` i
     - ``u_deskew.lane_numbers*``
     - 600 ps
     - held by the lane while locked and taken when the synchronised locked
       bit rises
   * - ``cclk``
     - first stage of the request synchroniser of ``u_settings`` i
     - 600 ps
     - request held until acknowledged
   * - ``lclk`` i
     - first stage of the acknowledge synchroniser of ``u_settings`` i
     - 600 ps
     - acknowledge held until the request falls
   * - ``u_settings`` i ``.transfer*``
     - ``lclk`` i
     - 600 ps
     - settings held from the request until the next transfer and taken once
       the request is synchronised

The constraints also set ``scan_mode`` and ``scan_en`` to 0 in the ``func``
mode and to 1 in the ``shift`` mode, and derate the macros by 10% because their
Liberty has a typical view only. Sign-off's crossing check found 374
crossings in the ``func`` mode, all through the synchronisers and held
registers above and none unlisted (run record ``r05_closure``).

Feedthrough
-----------

``ft_in[415:0]`` enters on the east edge and ``ft_out[415:0]`` leaves on the
west edge two ``cclk`` cycles later, through exactly two register stages. The
budget is 440 ps outside the block at each end. The stages are ``cclk`` scan
flops on the core chains, so ``ft_out`` carries shift data while ``scan_en``
is 1. Placement put both stages in the read column, not at the edges, so most
of the feedthrough's wire lies between the pins and the stages (Accentor-ILV
floorplan and clocking, Columns).

Power
-----

The supplies ``VDD`` and ``VSS`` are pins on M9, twelve straps each, 1.6 um
wide, 10.8 um apart and running from y = 1.071 to 263.799 um. The ``VDD``
straps are centred at x = 8.28 to 127.08 um and the ``VSS`` straps at x = 5.08
to 123.88 um (routed DEF of run record ``r05_closure``). The top's grid must
join every strap.

The block's share of the chip's static drop is 3% per rail, from its M9 pins
to every cell rail. Drops add along the hierarchy, so the drop in the top's
grid up to the M9 pins comes on top of the block's, and the top must hold its
own share of the chip's limit.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop
     - Worst place
   * - ``VDD``
     - 0.91% (6.4 mV)
     - ``u_buffer0.u_sram_hi.u_macro``, (22.2, 46.3) um
   * - ``VSS``
     - 1.16% (8.1 mV)
     - ``u_buffer3.u_sram_lo.u_macro``, (22.2, 217.0) um

Sign-off computed the drop at the typical corner, 0.7 V, with the activity of
the workload run and ideal supplies at the M9 pins (run record
``r05_closure``). Each macro counts its Liberty power at the workload plus
2.5 mW per ``fakeram7_64x256`` and 1.2 mW per ``fakeregfile_64x64``, which
is 7.3 mW for a register file and 5.7 mW for a bank. Their Liberty has a
typical view only, so the drop figures are estimates. The block draws
128.8 mW at TT on the workload, 81.1 mW of it in the macros (sign-off
power check, run record ``r05_closure``), which is an estimate for the same
reason. Each copy counts with the power of its own workload. Every register
file has M5 and M7 straps of its own (Accentor-ILV floorplan and clocking,
Power grid), which brought the worst drop down from 2.80% (run record
``r04_signoff``).

Gray pointer buses
------------------

The block delivers the delay and spread of each of its eight Gray pointer
buses at SS and FF, measured on the routed database with the 5% derates and
the extracted parasitics. The delay runs from the source register's clock pin
to the first synchroniser stage, and the spread is the latest arrival of a bus
bit at its first stage less the earliest. The bounds are 600 ps of delay and
250 ps of spread, and every bus meets them.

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

Each bus has seven bits. Each write pointer runs from ``lclk`` h to ``cclk``
and each read pointer from ``cclk`` to ``lclk`` h, both through three-flop
synchronisers.

Known weaknesses
----------------

* The block does not decode the standard's per-lane unique marker bytes. It
  takes the lane number of a FEC lane from bits 3:0 of the marker's UM0 field,
  a field of the project's own, so the host side must place the lane number
  there, or the lane-order check holds ``line_valid`` low (Accentor-ILV
  specification, Alignment markers).
* The macros have typical-only Liberty views. The constraints derate them by
  10%, and every figure on a macro path, the macro power and the static drop
  are estimates.
* The longest interleaver path takes 141.05 ns for one word and 140.05 ns on
  average, against the specification's 140 ns (bench figure, run record
  ``r05_closure``). The specification's 248-message depth fixes that delay, so
  the miss stands in ``signoff/pending``.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Use
   * - ``scan_mode``
     - 1
     - north
     - 1 in every test mode, holds the resets released
   * - ``scan_en``
     - 1
     - north
     - 1 to shift, test enable of every clock gate
   * - ``scan_in``
     - 16
     - north
     - input of chain k on bit k
   * - ``scan_out``
     - 16
     - north
     - output of chain k on bit k

The block holds 14,276 scan flops in 16 chains. Every chain is clocked by one
clock only, and it contains no lockup latch, so each chain must be shifted on
its own clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 and 1
     - ``lclk0``
     - 795 and 794
     - inverted on chain 0, true on chain 1
   * - 2 and 3
     - ``lclk1``
     - 794 and 795
     - true on chain 2, inverted on chain 3
   * - 4 and 5
     - ``lclk2``
     - 794 and 795
     - true on chain 4, inverted on chain 5
   * - 6 and 7
     - ``lclk3``
     - 794 and 795
     - true on chain 6, inverted on chain 7
   * - 8 to 15
     - ``cclk``
     - 990 each
     - true

The lengths are those of the routed block of run record ``r05_closure``, as
the shift simulation traced them. Each scan flop passes its scan data on
inverted, so a chain with an odd number of flops gives its data inverted at
``scan_out``. A full load takes 990 shifts, 9.9 us at 100 MHz.

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and all five clocks
run at 10 ns (100 MHz), so the top must drive the four lane clock pins as well
as ``cclk`` from its test clock. The shift SDC times the five clocks as
unrelated. Each ``scan_in`` and ``scan_out`` bit is timed against the clock of
its own chain, with at most 3 ns of the 10 ns period and at least 0 ns outside
the block in each direction. In the ``func`` mode both scan
controls are 0, and the top ties them low or drives them from its test
controller. Only ``func`` and ``shift`` are timed.

The order of the flops inside a chain follows the layout and changes with
every layout. The chains are cut into compact regions of the floorplan and
ordered by leaf of the clock tree, so that few shift paths cross between
leaves. The top must therefore take the order of each chain from the delivered
netlist, from ``scan_in[k]`` through the ``SI`` pins to ``scan_out[k]``, and
never from an earlier release.

The two copies bring 32 chains to the top. The mirrored copy has its scan
ports on its south edge.

Scan enable
-----------

``scan_en`` drives the SE pin of every scan flop (14,276) and of every clock
gate (36) through one buffered net. Both modes hold it by case analysis, so the
sign-off timing checks no path from it. Sign-off does check the slew on that
net in both modes, so the flow lifts the constant to repair the net's slew,
after the clock tree and again in the ECO. Its arrival is measured on its own by
``make scan-enable``, with ``scan_en`` released and ``scan_mode`` held as each
mode holds it, at SS with 5% OCV and the extracted parasitics. Times count from
the clock edge at the clock port and from the change of ``scan_en`` at its
port, with no driving cell on either, as in the hand-off views. The figures
below come from run record ``r05_closure`` in shift mode. The functional
constraints give the same arrivals and a window 2 ps shorter, because of the
smaller setup uncertainty of ``cclk``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Clock gates
     - ``scan_en`` latest (ps)
     - ``scan_en`` earliest (ps)
     - Clock insertion (ps)
     - Settled before the edge (ps)
     - Held after the edge (ps)
   * - ``cclk``
     - 7,920
     - 36
     - 1824
     - 61
     - 86 to 224
     - 1828
     - 164
   * - ``lclk0``
     - 1,589
     - 0
     - 1750
     - 564
     - 83 to 109
     - 1765
     - -445
   * - ``lclk1``
     - 1,589
     - 0
     - 1607
     - 547
     - 83 to 112
     - 1618
     - -428
   * - ``lclk2``
     - 1,589
     - 0
     - 1162
     - 392
     - 80 to 104
     - 1183
     - -273
   * - ``lclk3``
     - 1,589
     - 0
     - 1290
     - 140
     - 108 to 137
     - 1276
     - 13

The time settled before the edge is, at each flop or gate, the latest enable
arrival less the earliest clock arrival, plus the setup time of the SE pin and
the setup uncertainty. The time held after the edge is the latest clock arrival
plus the hold time and the hold uncertainty, less the earliest enable arrival.
A negative value means that the enable may change that long before the edge.

The top must therefore change ``scan_en`` at the block's port at least 1.83 ns
before the first capture edge and no earlier than 0.17 ns after the last shift
edge, measured from those edges at the clock ports. The same window applies on
the way back: the enable must stay low until 0.17 ns after the last capture
edge and be high 1.83 ns before the first shift edge. The lane clocks alone
need 1.77 ns before the edge and 0.02 ns after it. Any skew of the top between
``scan_en`` and the clock ports adds to both figures. The 10 ns shift cycle
holds this window easily. The capture edge must come at least 2.0 ns after
the last shift edge, which is more than two ``cclk`` cycles at the functional
period (881.5 ps), so a capture less than three cycles after the last shift is
not timed.

The longest arrival is at the SE pin of
``u_interleaver0.g_path[0].g_slot[5].u_gate.u_icg``. The enable reaches the
interleaver clock gates last, through a string of 17 buffers and inverters,
while a clock gate takes its clock ahead of the leaf buffers. The hold figure
comes from the flops of ``u_interleaver1.g_path[1]``, which sit one buffer
from the enable port and late on the ``cclk`` tree. In run record
``r04_signoff`` the enable settled 1.36 ns before the edge. The report covers
SS only.
