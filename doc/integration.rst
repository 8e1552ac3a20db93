Accentor-ILV integration notes
==============================

``accentor_ilv`` is a hard block of about 123 x 247 um (estimate from the plan)
that sits between the host SerDes to the west and the line transmitter to the
east. The DSP carries two copies, one for each 400G flow. Each copy takes its
own four host lanes and hands two 200-bit line words per core cycle to the
line transmitter. A 416-bit receive-path bus passes through each copy from east
to west. The ports and registers are given in the Accentor-ILV interface, and
the floorplan in Accentor-ILV floorplan and clocking.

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
from the ``func`` constraints without driving cells on the clock ports, so that
no arc counts a clock driver. The ``shift`` mode is timed at the top from the
netlist, the SPEF and the shift SDC. ASAP7 has one set of extraction rules, so
one SPEF serves both corners. The SDC views carry their port delays as
numbers from the clock edge at the port, so they read without the block's own
scripts. Their crossing exceptions name the synchroniser cells of the netlist
view.

Placement of the copies
-----------------------

Both copies keep the host lanes on the west edge and the line words on the east
edge, so each is placed unrotated or mirrored about its horizontal axis. A
mirrored copy has line word 0 in its north half and its scan ports on its south
edge. The block uses M1 to M7 for signals and M8 and M9 for its power mesh, and
its LEF obstructs every routing layer, so the top routes no signal across it.

The two copies are identical and both return 0x41494C56 from ``ID``. Each
copy has its own configuration stream, resets and scan ports, and the top
tells them apart by these connections.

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

Inside the block every tree has an insertion delay of at most 350 ps and a skew
of at most 80 ps. The Liberty views carry the measured insertion. Port budgets
count from the mean arrival of the clock at the block's port registers, not
from the clock pin, so the top's registers that face the block must be clocked
at that arrival, or the difference comes out of the top's share of the path.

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

Feedthrough
-----------

``ft_in[415:0]`` enters on the east edge and ``ft_out[415:0]`` leaves on the
west edge two ``cclk`` cycles later, through exactly two register stages, one at
each edge. Bit k lies at the same height on both edges, about 0.59 um from its
neighbours, so the top can run the receive-path bus straight up to the block on
both sides. The budget is 440 ps outside the block at each end. The stages are
``cclk`` scan flops on the core chains, so ``ft_out`` carries shift data while
``scan_en`` is 1.

Power
-----

The supplies ``VDD`` and ``VSS`` are the M9 straps of the block's mesh, which
run the full height of the block. The top's grid must join every strap. The
block holds the static drop from its M9 pins to every cell rail within 3% per
rail. Drops add along the hierarchy, so the drop in the top's grid up to the M9
pins comes on top of the block's 3%, and the top must hold its own share of the
chip's limit. The macros count 2.5 mW per ``fakeram7_64x256`` and 1.2 mW per
``fakeregfile_64x64``, 19.6 mW in each copy. Each copy counts with the power of
its own workload run.

Gray pointer buses
------------------

The block delivers a table of the delay and spread of each of its eight Gray
pointer buses at SS and FF, measured on the routed database. The delay runs
from the source flop to the first synchroniser stage, and the spread is the
largest difference in arrival between the bits of one bus.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Delay bound
     - Spread bound
   * - write pointer of buffer h (h = 0 to 3)
     - 7
     - ``lclk`` h
     - ``cclk``
     - 600 ps
     - 250 ps
   * - read pointer of buffer h (h = 0 to 3)
     - 7
     - ``cclk``
     - ``lclk`` h
     - 600 ps
     - 250 ps

The measured figures join the table from the first routed database. None has
been measured yet.

Scan
----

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

Chains 0 to 3 are clocked by ``lclk0`` to ``lclk3`` and chains 4 to 15 by
``cclk``, each of about 800 flops (estimate from the plan). In the ``shift``
mode ``scan_mode`` and ``scan_en`` are 1 and all five clocks run at 10 ns
(100 MHz), so the top must be able to drive the lane clock pins as well as
``cclk`` from its test clock. In the ``func`` mode both scan controls are 0,
and the top ties them low or drives them from its test controller. Only
``func`` and ``shift`` are timed. The two copies bring 32 chains to the top.
