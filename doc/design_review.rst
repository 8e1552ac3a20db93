Accentor-ILV design review
==========================

The plan was reviewed before any design work. Concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
block's own hazards in operation, at its limits, on errors and in mode changes.
The plan's budgets were recomputed, and a fault was kept only where a failing
case showed it. The plan and the Accentor-ILV specification were corrected for
every finding. Rows 16 to 19 come from a second review of the corrected plan,
and the specification now answers them. Rows 20 and 21 were found in the
layout runs.

A test below is a run of the top-level testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 38 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - In bypass, seven stages and three cycles of wait took 10 cycles from
       buffer read to line output for most accumulator phases.
     - serious
     - Symbol mapping and message assembly share one stage, the gearbox
       inserts and extracts in one stage, the split symbols go first and the
       rate accumulator starts at a fixed phase. Six stages give nine cycles at
       worst.
     - ``latency``
   * - 2
     - The first word of each message went direct and the third was delayed
       248 messages, the reverse of the reference interleaver, so a standard
       deinterleaver would fail every codeword.
     - serious
     - The first word is delayed 248 messages, the second 124 and the third
       none. The reference model is written from the reference formula.
     - ``workload``
   * - 3
     - At one row of write accumulation, two messages in one cycle completed
       the row, and after a prefetch read the next words found no slot.
     - serious
     - At one row, a word that arrives with the last word of a row waits in a
       one-word spill register, and the completed row is written in the next
       cycle, which never falls in a cycle that reads the same bank.
     - every test at ``ACCUMULATION_ROWS`` 1 to 4 (``make bench-depths``),
       and the whole bench in sign-off at 1, the built depth
   * - 4
     - A lane that relocked in a later marker period had its markers 5 to 20
       bits away from those of the other lanes, which row alignment could not
       see.
     - serious
     - Every row carries each FEC lane's marker bit offset, the line-up check
       compares the offsets, and every alignment re-slips all sixteen FEC
       lanes on the same marker.
     - ``lane_reset``
   * - 5
     - After a SerDes relock or a core reset, a crossbar output could carry the
       wrong FEC lane without an error.
     - serious
     - Each front end reports the lane number of the marker it locked to. At
       every marker row, output k must carry lane k through the lane map, or a
       sticky lane-order error holds ``line_valid`` low.
     - ``lane_order``
   * - 6
     - Settings carried by a toggle were lost or went stale after a reset of
       one side, and two writes one ``cclk`` apart could merge.
     - serious
     - A request and acknowledge handshake carries the settings and is resent
       when either side leaves reset. A core reset sends the defaults.
     - ``settings``
   * - 7
     - With the latest lane held at its 6-row minimum, one ``lclk`` period of
       wander underflowed it at the largest skew.
     - serious
     - Reading starts when the smallest synchronised fill reaches 4 rows,
       which is 7 to 8 rows in the buffer, and the depth budget counts both
       synchroniser delays. At 43 ns of skew the block tolerates 1.0 ns of
       core-clock phase wander.
     - ``skew43``
   * - 8
     - A request word offered as ``core_rst_n`` fell was taken as accepted by
       the sender and dropped by the parser, and ``line_valid`` stayed high for
       one cycle of the reset.
     - serious
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``line_valid`` are gated by the
       core reset synchroniser's output, which asserts at once. Request headers
       carry a fixed code, so the parser resumes at the next header.
     - ``core_reset``
   * - 9
     - A lane reset set false overflow errors on the other lanes, and its
       cleared write pointer reached the core as a multi-bit Gray step.
     - minor
     - Read pointers follow the write pointers while not aligned. The in-reset
       status crosses in two stages against the pointer's three, so the core
       stops using the pointer before the cleared value arrives.
     - ``lane_reset``
   * - 10
     - A skew of 53 to 56 ns could complete alignment on an overwritten row.
     - minor
     - During alignment, a synchronised fill above 56 rows, an overflow or a
       slip error ends the attempt and sets the excess-skew error.
     - ``skew55``
   * - 11
     - A loss of lock without a reset left ``line_valid`` high until the next
       marker row, up to 105 us later.
     - minor
     - The fall of any lane's locked status sets an error, drops
       ``line_valid`` and restarts alignment.
     - ``lock``
   * - 12
     - The 33 um bank column was narrower than the 33.25 um bank, and four
       bands of 62 um overran the 247 um outline.
     - minor
     - The bank column is exactly one bank wide and the bands are a quarter
       of the core height. In the routed block the bank column runs from
       84.51 to 117.76 um and the bands are 66.35 um tall.
     - floorplan check in CI
   * - 13
     - With the two register files of a band placed back to back, one read
       port faced the lane strip.
     - minor
     - The two macros of a band are stacked and both mirrored, so every pin
       faces the read column.
     - floorplan check in CI
   * - 14
     - The 248-message path takes 140.05 ns on average and up to 141.05 ns
       for one word, above the specification's 140 ns.
     - minor
     - None. The 248-message depth and the 140 ns bound cannot both hold. The
       depth is kept, and the bound is listed as a miss with its figure in
       ``signoff/pending``.
     - model's delay figure printed by the testbench, run record
       ``r05_closure``
   * - 15
     - The placed-cell range for ``ACCUMULATION_ROWS`` 1 to 4 was overstated.
     - minor
     - A row costs about 2,400 synthesised cells (57,917 at two rows against
       55,525 at one). The block is built at one row and places 62,896 cells
       besides taps and fill.
     - run records ``r01_first_synthesis`` and ``r05_closure``
   * - 16
     - A reset of the earliest lane at 43 ns of skew let alignment start
       between the markers of the early and late lanes. The lanes re-slipped
       on different marker periods, and excess skew was reported at a legal
       skew.
     - serious
     - Alignment waits for a marker on any lane and then for 64 rows with no
       marker on any lane before it requests the re-slip. A failed attempt
       starts again.
     - ``window``
   * - 17
     - One errored marker on a locked lane dropped the link for up to 105 us.
     - serious
     - While a lane is locked, its marker flag and offset come from the
       tracked position. A missed marker counts only toward the unlock
       threshold.
     - ``lock``
   * - 18
     - The elastic buffer overflowed at the largest skew, because the depth
       budget left out the synchroniser delays.
     - serious
     - Reading starts at a synchronised fill of 4 rows (7 to 8 in the
       buffer), excess skew is set above 56 synchronised rows, and both pointer
       delays are counted in the budget (Accentor-ILV specification,
       Alignment). A start fill of 6, as first proposed, tolerated under 0.5 ns
       of core-clock wander at 43 ns of skew, and 4 tolerates 1.0 ns.
     - ``skew43``
   * - 19
     - A lane-map write while traffic ran had two outcomes that contradicted
       each other.
     - minor
     - A lane-map write restarts alignment with the new map and drops
       ``line_valid`` without an error. Only a bypass change keeps
       ``line_valid`` high.
     - ``change``
   * - 20
     - The core was sized at 53% of the synthesised cells and macros, and the
       clock trees, timing repair and hold buffers then grew the cells by 13%,
       so the routed block read 57%.
     - minor
     - The floorplan counts the cells with the measured growth. At 1.13 it
       gave the outline of 133.866 x 267.732 um that was frozen at RTL freeze.
       With fewer repair and hold buffers the growth fell to 1.09, and the
       core is sized with that figure. The floorplan stops if the die would
       exceed the frozen outline's 35,900 um2. The die is 132.516 x 265.032
       um, and the routed block reads 53.0%.
     - targets report, run records ``r04_signoff`` and ``r05_closure``
   * - 21
     - The plan allowed about 8,000 cells for clock trees, repair and hold
       buffers on top of 42,000 cells of logic. Synthesis gave 55,513 cells,
       22,149 of them in the lane front ends against 13,600. The flow added
       12,933 cells, 5,630 of them hold buffers and 2,300 buffers from the
       placer's repair passes, and removed 970 (run record ``r04_signoff``).
     - minor
     - No change to the function. The placer no longer repairs nets, hold
       repair uses delay cells and leaves ends that meet hold alone, and the
       macros are clocked earlier. The flow now adds 7,657 cells, and the
       block places 62,896 cells besides taps and fill against the plan's
       50,000. The interleaver runs at one accumulation row, the end of its
       range nearest the plan.
     - Accentor-ILV specification, Size budget, from the netlists of run
       records ``r04_signoff`` and ``r05_closure``
