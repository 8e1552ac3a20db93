Release 3.0: power recovery on the release 2.1 function
=======================================================

Release 3.0 is the release 2.1 function built afresh into release 2.0's
outline, ports and pins, with the clocks of idle memories and of held
``cclk`` register groups stopped (Accentor-ILV specification, Release 3.0).
The figures below come from the working build of the layout scripts at commit
1b0560a (final DEF SHA-256 a2946396..., ``make rebuild-check-3``), made on the
release 1.0 and 2.0 databases of the clean run of commit ce37239, from one
whole run of the sign-off command with ``--record`` on it, and from the
release's own checks. The clean run of all five releases from commit adcb882
rebuilt the same layout byte for byte and signed off all five, and the
``--release`` run followed on its build (Verdicts).

.. image:: r09_power.png
   :width: 250

.. image:: r09_power_gated.png
   :width: 250

The routed block of release 3.0 is on the left. On the right is the clock of
the bank ``u_interleaver1.u_bank_near``: from the tap on ``cclk``'s upper net
at the bottom, the gate's clock buffer drives the long wire north to the gate
beside the macro's pin, and the BUFx4 after the gate drives the pin.

Power
-----

Release 2.1 was measured in the workload's steady window (from 1538.336 ns,
when ``line_valid`` first rises with every lane aligned, to the end of the run)
by its own configuration, ``signoff/accentor_ilv_2_1_window.toml``, and
release 3.0 by its sign-off. The whole-run figures come from release 2.1's
recorded sign-off and from ``signoff/accentor_ilv_3_whole_run.toml``. All are
estimates on the memories' typical-only views.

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

.. list-table:: Levers in the steady window, predicted before the change and measured (mW)
   :header-rows: 1

   * - Lever
     - Predicted
     - Measured
   * - Bank clocks gated
     - 5.86
     - 5.84
   * - Read clocks gated
     - 1.48
     - 1.55
   * - Register groups of ``cclk`` gated (ten gates)
     - 0.53 (0.84 with the lane clocks' groups)
     - 0.46
   * - Clock trees (gate buffers, leaf sizes, new trees)
     - not counted
     - 0.36
   * - Power recovery of the final repair and the new placement
     - not counted
     - 0.67
   * - Total
     - 8.19
     - 8.89

The banks and read clocks are measured on the memory instances, the
register groups on the units that hold them (``u_config``, ``u_deskew``,
``u_settingsN``), the trees on the clock tree's cells, and the rest as the
remainder. Power recovery gave most of that: trial 7, without it, drew
123.54 mW in the window and trial 8, with it, 122.64 mW.

Trials
------

Each trial ran the flow from the floorplan, about ten minutes, and was judged
on the clock stage's log, the targets report of the routed database and, for
two of them, the sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - memory gates only; each gate's clock buffer beside its gate
     - ``cclk`` mean +33 ps, insertion 315.5 ps: the buffers hung long wires
       on the tree's upper nets
   * - 2
     - the buffers beside the drivers of their taps; the root moved along its
       port's line to meet release 2.0's mean with the port driven
     - ``cclk`` within 1 ps, but the views count with the port undriven, and
       there ``lclk1`` lay 7.3 ps late
   * - 3
     - register gates in ``cclk`` and the lane clocks
     - every lane tree a level deeper, ``lclk3`` 41 ps late: lane gates dropped
   * - 4
     - leaf sizes toward release 2.0's mean, taken from the root's output
     - sign-off: 27 passed, ``scan_in[4]`` without a buffer, power 124.67 mW
       over the goal; ``cclk`` skew 83.5 ps
   * - 5
     - mean from the root's input; a level of repeaters removed
     - ``lclk2``'s root overloaded (+75 ps); repeater sizing made ``cclk``
       later
   * - 6
     - mean with a strong driving cell on the port; each change kept only
       where it helps; root to its loads' centre
     - ``lclk2`` +9.4 ps routed, ``cclk`` skew 83.5 ps (gated leads 22 to 67 ps)
   * - 7
     - gate buffers sized at the clock stage to a 25 ps lead; scan inputs
       buffered
     - skew 79.9 ps (bank pins late), ``lclk2`` +6.4 ps, 123.54 mW
   * - 8
     - lead 35 ps; power recovery in the final repair
     - skew 76.0 ps, 122.64 mW
   * - 9
     - gate buffers sized on the routed parasitics, bound 68 ps
     - no change: the bound, with early arrivals taken as 0.95/1.05 of the
       late ones, was too loose
   * - 10
     - bound 56 ps
     - skew 68.2 ps, leads 35.2 to 52.2 ps, ``lclk2`` +6.3 ps: the release

Clocks
------

The memory gates' pins and the trees, from the targets report of the routed
database (``make rel3-checks``):

.. list-table:: Gated memory clock pins (ps)
   :header-rows: 1

   * - Pins
     - Lead at SS
     - Lead at FF
     - Transition at TT (limit 60)
   * - four bank clocks
     - 39.2 to 44.3
     - 30.0 to 37.0
     - 42.0 to 42.4
   * - eight read clocks
     - 35.2 to 52.2
     - 27.6 to 38.9
     - 42.5 to 43.3

``cclk`` has 68.2 ps of skew at SS with the gated pins' lead (target 70) and
275.2 ps of insertion (target 300); the lane clocks at most 53.0 ps and
180.0 ps. The mean register arrivals from which the views count lie within
2.4 ps of release 2.0's but ``lclk2``'s, 6.3 ps later at SS and 3.2 ps at FF,
which stands open in ``signoff/pending``. The census counts 1,574 macro-input
hold cells against release 2.0's 1,945 and 5,217 inserted buffers against
5,606.

::

    cclk 201.4 199.0 +2.4 121.1 120.0 +1.1 met
    lclk2 101.8 95.5 +6.3 61.4 58.2 +3.2 MISSED, open SS moved +6.3 ps
    every target met but mean_arrival_lclk2, which signoff/pending lists as open

Timing
------

The sign-off's worst ends in ``func``, with the gate enables among them:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - End, from
   * - setup at SS
     - +66.7
     - ``u_buffer2.wr_gray[4]``, from a read-pointer synchroniser stage
   * - setup at SS, a gate enable
     - +66.8
     - ``u_config.u_response_gate`` enable, from ``cfg_out_ready``
   * - setup at SS, a read gate
     - +116.4
     - ``u_buffer2.u_sram_hi.u_read_clock_gate`` enable, from ``u_buffer2.mode``
   * - hold at FF
     - +9.2
     - ``u_encoder3.codeword[56]`` scan input, from ``u_gearbox1.pad_first``
   * - hold at FF, a port
     - +9.7
     - ``u_config.request_word[1]``, from ``cfg_in_data[1]``

The read gates' enables keep at least 116.4 ps at SS although their clocks
lead the registers', as the budget allowed for; the bank gates' enables come
straight from the ``access`` registers.

Sign-off figures
----------------

.. list-table:: Sign-off figures beside release 2.1's
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Setup at SS, ``func`` (goal at least +50 ps)
     - +55.7 ps
     - +66.7 ps
   * - Setup at SS, ``shift``
     - +131.5 ps
     - +114.2 ps
   * - Hold at FF (goal at least +5 ps)
     - +12.9 ps
     - +9.2 ps
   * - Power in the steady window (goal at most 123.349 mW)
     - 131.53 mW (measurement configuration)
     - 122.65 mW
   * - Power over the whole run
     - 129.35 mW
     - 118.90 mW (measurement configuration)
   * - Static drop
     - 1.16%
     - 1.13%
   * - Placed cells, besides taps and fill
     - 63,886
     - 63,183
   * - Cells at synthesis
     - 56,753
     - 56,464
   * - Cell area
     - 10,215.1 um2
     - 10,018.6 um2
   * - Wire
     - 516,365 um
     - 525,516 um
   * - Die
     - 35,782.4 um2
     - 35,782.4 um2
   * - Line throughput
     - 453.77 Gb/s
     - 453.77 Gb/s

Verdicts
--------

The whole sign-off of ``signoff/accentor_ilv_3.toml`` with ``--record`` on
the working build (52 minutes at six threads, beside other runs)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       34 of 34 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS accentor_ilv_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release's own checks (``make rel3-checks``)::

    reset simulation passed: 185 core cycles out of reset
    scan shift simulation passed on 16 chains
    every target met but mean_arrival_lclk2, which signoff/pending lists as open

The function checks of the 3.0 sources::

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed     (lines 98.76%, branches 98.78%)
    PASS  mutants      2 of 2 items passed     (28 of 30, 20 of 20)

The trial sign-off of trial 4 gave SIGNOFF FAIL: ``scan_in[4]`` met logic
with no buffer, and power in the window read 124.67 mW against the goal.

The clean run: a fresh clone of commit 6af6c48 beside the locked limits, with
``build/`` empty, ran ``make signoff`` at eight threads from 18:49. Its lines::

    build/flow/final/accentor_ilv.def: OK
    SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/rel2/flow/final/accentor_ilv.def: OK
    SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS accentor_ilv_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/rel3/flow/final/accentor_ilv.def: OK
    SIGNOFF PASS accentor_ilv_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    reset simulation passed: 185 core cycles out of reset
    scan shift simulation passed on 16 chains
    every target met but mean_arrival_lclk2, which signoff/pending lists as open
    ERROR routing      4 of 5 items passed, 1700 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 87 STEP 3042 ;; ...
    make[1]: *** [Makefile:675: signoff-lane-id] Killed

Release 3.0's record check passed (21 of 21) and its whole-run power read
118.903 mW, as on the working build. Release 1.1's sign-off was killed by the
machine's memory limit. A ``--release`` run of ``signoff/accentor_ilv_3.toml``
on the working build had been started beside the clean run's three
sign-offs, and the kernel killed it and release 1.1's router and sign-off
(``Out of memory``, three processes of 7 to 7.4 GB). Release 1.1's sign-off
was run again on the same build (``make signoff-lane-id``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    reset simulation passed: 185 core cycles out of reset
    scan shift simulation passed on 16 chains
    every target met

The clean run in one piece: a fresh clone of commit adcb882 beside the
locked limits, with ``build/`` empty, ran ``make signoff`` at eight threads
from 21:49 with nothing else running beside it, and ended with exit status 0
after 138 minutes. Its lines::

    build/flow/final/accentor_ilv.def: OK
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/rel2/flow/final/accentor_ilv.def: OK
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS accentor_ilv_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/rel3/flow/final/accentor_ilv.def: OK
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS accentor_ilv_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    reset simulation passed: 185 core cycles out of reset
    scan shift simulation passed on 16 chains
    every target met but mean_arrival_lclk2, which signoff/pending lists as open

The last three lines are release 3.0's own checks; releases 1.0, 1.1, 2.0 and
2.1 gave the same reset and scan lines and "every target met". The release
1.1 ECO layout's final DEF has the SHA-256 of run record ``r06_lane_id``
(bddb6695...) and the release 2.1 layout's that of run record
``r08_revision`` (b0e44f87...). Release 3.0's figures are those of the
working build: setup +66.7 ps, hold +9.2 ps, 122.65 mW in the window and
118.903 mW over the whole run.

Memory, sampled every 20 s: with release 1.1's, 2.1's and 3.0's sign-offs
side by side, use reached 46.5 GB of 47 GB at 23:04, 1.8 GB left. A 16 GB
swap file was added at 23:13, during the run, and at most 0.5 GB of it was
used. No process was killed.

The ``--release`` run on the same build, at eight threads with nothing beside
it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 448 s
    PASS  slack        42 of 42 items passed, 576 s
    PASS  power        7 of 7 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS accentor_ilv_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 51 minutes. The two rows of ``signoff/pending``, the interleaver
figure and lane 2's mean arrival, are the project's own rows, which no check
of the command judges, so they hold nothing open at the release bars. Release 3.0 is tagged v3.0 on the commit that
records these runs.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of commit 9a576d9,
beside the working runs)::

    === placement_3 passed in 176 s
    === early_3 passed in 281 s
    === lane_id_function passed in 411 s
    === revision_function passed in 108 s
    failed steps: none
    ci: 12 passed, 0 failed

It took 19.7 minutes, against 22.7 minutes for the CI of release 2.1, with
release 3.0's placement and early sign-off in place of release 2.0's.

Not run
-------

* The first clean run (commit 6af6c48) was not in one piece: release 1.1's
  sign-off in it was killed and run again on the same build. The clean run of
  commit adcb882 replaces it.
* Before the clean run, release 1.0's and 2.0's layouts were rebuilt with the
  changed flow scripts in a scratch build folder and matched their recorded
  checksums.
* A flat timing of two blocks side by side (the design is flat).
