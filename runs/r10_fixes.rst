Release 3.1: three mends of the release 3.0 RTL as an ECO
=========================================================

Release 3.1 is release 3.0 with three faults of its RTL mended, built as a
functional ECO on the routed release 3.0 database (Accentor-ILV
specification, Release 3.1). The figures below come from the working build of
commit a3ef687 (final DEF SHA-256 8e809a2c..., ``make rebuild-check-3-1``),
made on the release 3.0 database of that build, which matched its recorded
checksum, from one whole run of the sign-off command with ``--record`` on it,
and from the release's own checks. The clean run of the same commit rebuilt
every release to its checksum and signed all four off (Verdicts).

.. image:: r10_fixes.png
   :width: 400

On the left is the routed block of release 3.1. On the right are the cells
that the ECO added, in red: the distance count and the state machine's new
terms in the middle of the block, where the deskew control sits, and the few
gates of the sixteen trackers in the lane strip.

Faults and runs
---------------

Each fault has a run of its own in the bench patch ``eco/fixes_bench.patch``.
``make fixes-bench-fault`` builds the release 3.1 bench with the release 3.0
RTL and requires each of the three runs to fail there; CI runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.0 RTL
     - Release 3.1 RTL
   * - ``mode1_bringup``
     - at 1,199 symbols and 43 ns of skew, "no correct traffic within 5249
       cycles" and "3 lookups seen, not one", ``ERRORS`` 00000001; the same
       at 1,204, at 1,139 with 20 ns and at 1,342 with table reads; 7.01
       periods at 1,176
     - every case within its bound: 3.98 to 4.02 periods below 1,300 symbols
       (bound four and 600 host words), 2.09 and 3.00 periods at 1,300 and
       2,000, 3.00 at 33,000, 4.01 at 1,342 and 1,372 and 4.99 at 1,000 with
       table reads, 3.00 at 1,550 with table reads
   * - ``relock_slip``
     - 12 of 24 slips relock after more than 2.5 marker periods (3.05 to
       3.06), among them 21, 24 and 28 bits
     - every slip within 2.06 periods (1.05 to 1.06 or 2.05 to 2.06)
   * - ``reset_stopped``
     - ``STATUS`` reads 0000020f where 0000020d is due: lane 1 locked while
       held in reset with its clock stopped; ``LANE_NUMBERS`` takes its
       numbers in mode 0
     - passes, and the lane locks and the block aligns again once its clock
       runs and its reset ends

The mode 1 fault came from the state machine's quiet-row count after a
lookup, which started wherever the lookup ended, so the second re-slip
request could reach the earliest lane just after its next marker and the other
lanes before theirs. The mend counts the distance to the earliest lane's next
marker from the first buffer hold and sends the request only while enough of
it remains; otherwise the attempt returns to the marker wait of step 2. A
first version took 32 host words of margin and sent the request at any state
of the settings handshake.

The relock fault came from a tracker's step and carry hold that a missed
marker had set and that still acted on the position which Hunt took in the
next two cycles. The lock fault came from the core taking a lane's own locked
bit, which keeps its value without lane clock edges, while the lane's
in-reset status reaches the core without one.

Review of the mended re-slip
----------------------------

The mended procedure and its bring-up times were reviewed as the plan's
changes are (Accentor-ILV design review, rows 62 to 65). The serious finding:
a settings transfer that runs when the request leaves delays it by up to a
transfer, about 20 cycles, which the 32 words did not cover. The request now
waits for an idle handshake at the end of the quiet-row count and the margin
is 48 host words. The case at 1,266 symbols with ``LOCK_THRESHOLDS`` written
back every 18 cycles fails with the first version ("3 lookups seen, not one",
``ERRORS`` 00000001) and aligns in 4.02 periods with the second. The minor
findings changed the specification only: a third period when a lookup
outlasts the next marker's rows, the distance test applying once, and the
lookup's length with table reads (at most 464 cycles), which moves the
bring-up time of three periods with table reads to 1,550 symbols.

Sweeps outside the bench, at 43 ns of skew, put the spacing from which the
second re-slip lands at the next marker at 1,290 symbols without table reads
and 1,440 with the bench's bursts of reads. The first full sign-off of the
first version kept one mutant of the distance count alive (bit 20 of its
decrement stuck at 0, which matters only above 32,768 symbols). The case at
33,000 symbols kills it: aligned after 4.00 periods against its bound of
three, ``BENCH FAIL``.

With settings writes every 17 cycles, closer than a transfer lasts, the
handshake stays busy, an attempt waits in its re-slip step with its buffers
held, they overflow, and the attempt ends in excess skew. That is release
1.0's behaviour and the interface manual now states it (Settings in the lane
domains).

Layout trials
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - New full build of the mended RTL with release 3.0's flow
     - setup +90.9 ps, hold +11.4 ps, but ``cclk`` insertion 310.0 ps, skew
       78.1 ps and mean arrival +7.3 ps against release 2.0; the tree
       builder made 388 leaf buffers of 17 to 19 sinks, against release
       3.0's 270 of 32 to 35, and the latest sink hung below a level-5
       repeater of fanout one
     - not taken
   * - The same with the leaf clusters set to 32 sinks
     - 347 leaves, insertion 288.8 ps, skew 83.9 ps, macro-input hold cells
       1,995 against release 2.0's 1,945
     - not taken; an ECO on the release 3.0 database keeps its trees
   * - ECO with release 1.1's stage as it stood
     - "Attempt to connect iterm to dont_touch net scan_en_5_201": release
       3.0's scan enable tree is under don't-touch
     - the stage lifts don't-touch from such nets while it connects the new
       pins, and sets it again before the repair
   * - ECO, first RTL version, routed repair at release 1.1's 5 ps of hold
     - sign-off hold +4.4 ps against the goal of +5 ps
     - routed repair at release 2.0's 8 ps (``FIXES_ROUTED_REPAIR_VARS``)
   * - ECO, second RTL version, setup repaired to 60 ps before the route
     - after the edits the distance count read -841.6 ps; three calls of the
       repair took it to +45.8 ps and a fourth inserted 916 buffers on 581
       nets of release 3.0 outside the change (1,377 cells added)
     - setup margin 45 ps: 406 buffers in the fourth call; at 40 ps three
       calls end at +41.3 ps, 459 cells added, 28 resized or moved
   * - ECO with release 3.0's final sizing of the gated macro clock buffers
     - the buffer of ``u_buffer1.u_sram_hi``'s read clock went from BUFx12f
       to BUFx16f, its pin came 4.1 ps later and the ``cclk`` skew read
       72.3 ps
     - ``flow/config_3_1.mk`` leaves those buffers at release 3.0's sizes;
       skew 68.5 ps

The ECO stage reads: "449 new cells, 26 of them flops and 1 clock gates",
"247 cells of the old logic swept", "u_deskew.u_distance_gate.u_icg on
clknet_5_4__f_cclk (209.4 ps), its flops clocked at 254.9 ps to 253.9 ps",
"after repair, setup 41.3 ps at slow, hold 8.2 ps at fast", "0 routing
violations after call 1". The routed repair reads "after repair, setup 56.3 ps
at slow, hold 9.4 ps at fast".

Sign-off figures
----------------

.. list-table:: Sign-off figures beside release 3.0's
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup at SS, ``func`` (goal at least +50 ps)
     - +66.7 ps
     - +64.5 ps
   * - Setup at SS, ``shift``
     - +114.2 ps
     - +114.0 ps
   * - Hold at FF (goal at least +5 ps)
     - +9.2 ps
     - +9.2 ps
   * - Power in the steady window (goal at most 123.349 mW)
     - 122.65 mW
     - 122.70 mW
   * - Power over the whole run
     - 118.90 mW
     - 118.95 mW
   * - Static drop
     - 1.13%
     - 1.13%
   * - Placed cells, besides taps and fill
     - 63,183
     - 63,398 (462 added, 247 removed, 3 moved, 36 resized)
   * - Cells at synthesis
     - 56,464
     - 57,138
   * - Cell area
     - 10,018.6 um2
     - 10,049.5 um2
   * - Wire
     - 525,516 um
     - 540,661 um
   * - Line throughput
     - 453.77 Gb/s
     - 453.77 Gb/s

The targets report (``make rel31-checks``) reads ``cclk`` insertion 275.5 ps
and skew 68.5 ps at SS (release 3.0: 275.2 and 68.2), lane clocks at most
180.0 and 53.1 ps, Gray buses at most 91.2 ps of spread and 160.5 ps of delay
at SS, ``scan_en`` at 396.2 ps, SLVT 2.5%, utilisation 52.5% and 5,230
inserted buffers (1,574 at macro inputs). ``lclk2``'s mean register arrival
lies 6.5 ps after release 2.0's at SS (release 3.0: 6.3 ps), the open row of
``signoff/pending``; the others move by at most 0.3 ps from release 3.0's.
The reset simulation passed (185 core cycles), and so did the scan shift on
all 16 chains, whose ``cclk`` chains now hold 1,046 to 1,051 flops with the
26 new ones.

The wire grew by 15.1 mm, 2.9%, more than the change's own nets: the router
rerouted 864 nets in the incremental route and the routed repair more. No
check bounds it.

Verdicts
--------

Working build, ``signoff run signoff/accentor_ilv_3_1.toml --record``::

    PASS  frozen       7 of 7 items passed, 342 s
    PASS  slack        42 of 42 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 2206 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS accentor_ilv_3_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

CI on commit 8a2961b (``.ci/run``, fresh clone, empty ``HOME``)::

    === fixes_fault passed in 19 s
    === fixes_function passed in 520 s
    ci: 13 passed, 0 failed

Clean run: a fresh clone of commit a3ef687 beside the locked limits,
``build/`` empty, eight threads, ``make signoff`` from 17:56 in one piece, 146
minutes, exit status 0. Releases 1.0, 2.0, 3.0 and 3.1 rebuilt to their
recorded checksums (``rebuild-check`` to ``rebuild-check-3-1``)::

    SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS accentor_ilv_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS accentor_ilv_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s    (accentor_ilv_3_1)
    every target met but mean_arrival_lclk2, which signoff/pending lists as open    (3.0 and 3.1)

The own checks passed on all four databases (reset simulation 185 cycles,
scan shift on 16 chains, targets report). Memory use reached about 30 GB with
two sign-offs at once.

Not run
-------

No run reads the ``UNIQUE_MARKER`` table at the highest rate the port allows,
so the 464 cycles of the longest lookup, and the spacing of 1,550 symbols from
which three periods hold with table reads, are derived, not measured. No
``--release`` run of release 3.1 was made. The scripts of release 1.1's ECO
and release 2.1's metal-only change were not run on this commit; the clean
run of commit adcb882 ran them (run record ``r09_power``).
