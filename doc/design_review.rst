Accentor-ILV design review
==========================

The plan was reviewed before any design work. Concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
block's own hazards in operation, at its limits, on errors and in mode changes.
The plan's budgets were recomputed, and a fault was kept only where a failing
case showed it. The plan and the Accentor-ILV specification were corrected for
every finding. The rows come from these reviews and runs:

* rows 1 to 15, the review of the release 1.0 plan before design work
* rows 16 to 19, a second review of the corrected plan, which the
  specification answers
* rows 20 and 21, the layout runs of release 1.0
* rows 22 to 27, the review of the plan's release 1.1 section
* rows 28 to 40, the review of the release 1.1 specification
* rows 41 to 45, the review of the plan's release 2.0 section
* rows 46 to 54, the review of the plan's release 2.1 section
* rows 55 to 61, the review of the plan's release 3.0 section
* rows 62 to 65, the review of the mended second re-slip of mode 1 and its
  bring-up times (release 3.1)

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
       of the core height. In the routed block of run record
       ``r05_closure`` the bank column runs from 83.16 to 116.41 um and the
       bands are 65.68 um tall.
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

Release 1.1
-----------

The plan's section on release 1.1 was reviewed before any design work by one
pass that had no part in it and had only the requirements, the plan and the
release 1.0 specification. Rows 22 to 27 are its findings, which the plan
and the specification answer. Once the release 1.1 specification stood, a
second pass with only the requirements, the plan and that specification
worked bring-up, errors, requests that meet and budgets through it. Rows 28
to 40 are its findings, and the specification was corrected for each before
the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 38 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - Lane numbers were looked up only after a table or mode write while
       aligned. Standard traffic never aligns in mode 0, and after a core
       reset alone the front ends stay locked, so writes made while not
       aligned started no lookup and every attempt failed on stale numbers. A
       relock with two host lanes' FEC lanes swapped kept the old numbers and
       let misordered output through.
     - serious
     - Every attempt in mode 1 takes the unique bits anew and looks them up
       before its first checked marker row. A change of ``CONTROL`` bit 2,
       and a table write in mode 1, restart alignment in any state.
     - ``table_traffic``, ``lane_swap``, ``table_resets``
   * - 23
     - A bit error in the unique bytes of the one marker that was taken
       stopped alignment for good: the held value matched no entry and
       nothing took the bits again. At a bit error ratio of 1e-5 about one
       bring-up in 260 would hang.
     - serious
     - The bits are taken in every attempt, so one bad marker costs one
       attempt.
     - ``unique_error``
   * - 24
     - With the table, 384 held bits in the front ends, a 25-way bit selection
       per sub-stream, parallel comparators and the crossing wires, the
       change came to about 6,000 cells, three points of utilisation in the
       frozen outline.
     - serious
     - The bits are taken in ``cclk`` from the rows after the re-slipped
       marker row, at fixed places, with no shifter, no front-end change and
       no new crossing. The cells are counted by part before the RTL.
     - specification, Size budget of release 1.1; targets report of run
       record ``r06_lane_id``
   * - 25
     - Loading the table in mode 1 passed through states with two equal
       entries and set a false unknown-marker error.
     - minor
     - A table write in mode 1 restarts alignment, and a lookup cut short sets
       no error. Software loads the table in mode 0 and then sets bit 2.
     - ``entry_swap``, ``bad_table``
   * - 26
     - Counting every ``CONTROL`` write as a mode change would drop
       ``line_valid`` on a bypass write, and a table write in mode 0 would
       restart alignment needlessly.
     - minor
     - Only a change of bit 2 is a mode change, and a table write in mode 0
       changes only the entry.
     - the release 1.0 runs on the release 1.1 RTL and netlists in mode 0,
       with a check in every access that they never use 0x0D, 0x10 to 0x1F or
       bit 2 (the ``config`` run with two addresses moved, row 40)
   * - 27
     - A read of the new status while a lookup ran had no stated outcome.
     - minor
     - A busy bit, with results defined only while it is clear, and a row in
       the interface manual's requests that meet.
     - ``table_traffic``
   * - 28
     - The interface manual's table of requests that meet had lost a row
       boundary, so it did not build, and the read of a table entry during a
       lookup had two outcomes.
     - serious
     - The table builds again. A table read takes the entry select in the
       cycle of its read header, with the usual response time, and the
       lookup compares that entry again one cycle later.
     - ``table_traffic``
   * - 29
     - The specification did not say where the looked-up numbers are held, so
       a change from mode 1 back to mode 0 while the lanes stay locked had no
       defined lane numbers.
     - minor
     - The core's copy of the lane numbers from release 1.0 holds them. In
       mode 0 it follows the received numbers of a locked lane, also right
       after the change.
     - ``table_traffic``, ``modes``
   * - 30
     - The size budget gave a point of utilisation as "about 1,500 cells",
       which its own figures did not give, and counted no clock buffers for
       about 450 new sinks.
     - serious
     - The budget states that utilisation counts cells, taps and macros over
       the core of 34,246 um2, so a point is 342 um2, and counts clock, repair
       and hold buffers at 15%: 272 um2, 0.8 points.
     - specification, Size budget of release 1.1; targets report of run
       record ``r06_lane_id``
   * - 31
     - A loss of lock between the end of the lookup and alignment had no stated
       outcome. Read literally, lanes swapped after the lookup would align on
       the old numbers.
     - serious
     - As at every step, a loss of lock or a lane reset restarts the attempt
       from step 1, and the next attempt looks up anew. A row in requests that
       meet says so.
     - ``lane_swap``
   * - 32
     - At 1,000 symbols and 43 ns of skew the lookup and the quiet count end
       after the next marker, so the second re-slip lands a period later than
       the specification said.
     - minor
     - The specification gives the condition (one extra period from about
       1,300 symbols at 43 ns, two below) and the bring-up time from lock.
     - ``modes``
   * - 33
     - Read literally, the attempt also ran a lookup at the step 5 after the
       second re-slip, and never aligned.
     - minor
     - The lookup runs only at the step 5 after the attempt's first re-slip.
     - ``table_traffic``
   * - 34
     - Every lookup fills the held buffers and sets their overflow flags. If
       the core counted the flag before the lanes acted on the second
       re-slip request, no attempt in mode 1 could align.
     - serious
     - The core waits for every lane's acknowledgement of the re-slip request,
       which comes after the flag is cleared, and for the flag's synchroniser,
       before the checks of step 4.
     - ``table_traffic``
   * - 35
     - The lookup's length had no bound once register reads of the table
       met it.
     - minor
     - The lookup takes 368 cycles, 23 a sub-stream, and one more for each
       table read that meets a compare.
     - ``table_traffic``
   * - 36
     - A restart in the cycle in which a lookup ends had no stated outcome.
     - minor
     - The restart wins and no unknown-marker error is set.
     - not tested: no sequence at the ports places a write on the lookup's
       last cycle; the state machine gives a stop priority over the lookup's
       end
   * - 37
     - The values of ``LANE_NUMBERS`` after a lookup cut short, of the valid
       bits in mode 0, and of reads in the cycle a bit changes were not given.
     - minor
     - Not defined after a cut-short lookup; valid bits read 0 in mode 0;
       the order is free in the cycle a bit changes; the two halves come
       from one lookup when the status reads the same before and after.
     - ``modes``, ``bad_table``, ``table_traffic``
   * - 38
     - One ``CONTROL`` write that changes bit 2 and bit 0 while aligned had
       two outcomes.
     - minor
     - The mode change acts and alignment restarts; the bypass bit is taken as
       written.
     - ``modes``
   * - 39
     - Peeks at rows ``r + 2`` and ``r + 3`` must not move the read pointer that
       the write side sees, or a full buffer could overwrite the rows being
       taken. Bring-up time was given only as a difference from mode 0.
     - minor
     - The specification states that the pointer stays at row ``r``, and gives
       bring-up times from lock in both modes.
     - ``modes``, ``table_traffic``
   * - 40
     - In release 1.0, ``CONTROL`` bit 2 and addresses 0x0D and 0x10 to 0x1F
       were unmapped. The release 1.0 runs pass unchanged only if they never
       use them.
     - minor
     - Every register access of the bench checks that a release 1.0 run
       never uses them. The check showed that the ``config`` run wrote and
       read 0x0D and 0x10 as unmapped addresses. Its copy in the release 1.1
       bench uses 0x0E and 0x20, which are unmapped in both releases. The
       unchanged run fails on release 1.1 at one check, its read of 0x10,
       which returns the 24 bits written (0x00FFFFFF); its read of 0x0D
       returns 0 in mode 0 and passes.
     - every release 1.0 run (row 26)

Release 2.0
-----------

The plan's section on release 2.0 was reviewed before any work on it by one
pass that had no part in it. The pass had the requirements, the whole plan and
what releases 1.0 and 1.1 built: the README, run records ``r05_closure`` and
``r06_lane_id``, Accentor-ILV floorplan and clocking and the sign-off
configurations. It first recomputed the outline from the cells of release 1.1
and found it inside the specification's 35,900 um2. Rows 41 to 45 are its
findings, which the plan and Accentor-ILV floorplan and clocking answer.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 38 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 41
     - The buffer recovery counted on clock arrival to remove hold cells at
       macro inputs. Release 1.0 already clocks every macro 45 ps early at
       SS, and 2,126 macro inputs still need hold cells. The skew left on
       ``cclk`` gives about a tenth of the 50 ps that a macro input needs,
       and every further picosecond of lead comes off setup into the macros.
     - serious
     - The macro lead stays at 45 ps, and the 2,126 macro-input hold cells
       are a fixed class of the budget. Recovery comes from the 505 hold cells
       at ports and from slew repair. The limit of 6,364 inserted buffers is
       the project's own, judged class by class, and yields to the margins.
     - buffer census of the release 2.0 database beside release 1.0's, by
       class (Accentor-ILV floorplan and clocking, Cells and inserted buffers
       of release 2.0)
   * - 42
     - The margin goals, setup at least +50 ps at SS and hold at least +5 ps
       at FF, lay above what the flow repairs to. Setup was repaired with
       5 ps in hand and hold with 15 ps, and the final ECO repaired hold only
       below 0 ps. Sign-off had read hold at FF of +2.7, +7.9, +6.2 and
       +3.6 ps on the routed layouts so far, so two of four would miss the
       hold goal. Release 1.1 repaired hold to 5.3 ps, and sign-off read
       +3.6 ps.
     - serious
     - The repair margins of release 2.0 are set from the measured difference
       between the flow and sign-off, and their buffers count in the budget.
       The two goals stand in ``signoff/accentor_ilv_2.toml``. The final
       repair reads the port budgets again on the routed parasitics, repairs
       setup to 55 ps and pads every hold end below 8 ps to 8 ps.
     - sign-off of ``accentor_ilv_2``, with the flow's own slack at each
       stage beside it in run record ``r07_release_2``
   * - 43
     - The changes of release 2.0 would land in files that build releases 1.0
       and 1.1. The layout was written under the top's name, the macro lead
       was a literal in the clock finishing script that release 1.0 reads, and
       the final ECO stage also served the routed repair of release 1.1. Any
       edit reruns release 1.0, whose repair then names its cells
       differently. The frozen table of release 1.1 names 465 cells of
       release 1.0 (for example ``hold24961``), so its check would fail, and
       release 1.0 would no longer rebuild byte for byte.
     - serious
     - Release 2.0 is a flow variant with a work folder (``build/rel2``) and
       a settings file (``flow/config_2.mk``) of its own. Shared scripts read
       its values from variables whose defaults are those of release 1.0.
     - a clean run that compares the final DEF's checksum of release 1.0
       with that of run record ``r05_closure`` (``make rebuild-check``), and
       the sign-off of release 1.1 again
   * - 44
     - The plan said that the release 1.0 runs pass unchanged on release
       2.0. On the release 1.1 RTL the ``config`` run of release 1.0 probes
       0x10 as an unmapped address and fails with "register 10 reads
       00ffffff" (run record ``r06_lane_id``).
     - minor
     - Release 2.0 runs the nineteen runs of the release 1.1 configuration,
       the twelve of the release 1.1 testbench and seven of release 1.0's.
       Release 1.0's runs pass unchanged only in its own sign-off on
       ``rtl/``.
     - gate-level testbench of ``accentor_ilv_2``, nineteen runs
   * - 45
     - A spare scan flop cannot have every input tied and its output open.
       With its clock tied it is an unclocked register to the constraint
       checks, and on a chain its output drives the next scan input.
     - minor
     - Each spare flop takes the clock of the unit that it serves, with its
       data, scan input and scan enable tied low, and stays off the chains.
       It is connected to that clock's net before the tree is built, so the
       tree builder gives it a leaf.
     - the sign-off's constraint and clock checks on the release 2.0
       database, and the spare-cell list of the hand-off
       (``spare_cells.txt``)
   * - 46
     - The frozen ``layers`` list of a metal-only change could not both pass
       and keep the grid. ASAP7's pins lie on M1 and routing starts at M2, so
       every new net needs V1 and M2, and the grid has shapes on M1 and M2
       (rails), V1 to V4 and M5 to M9. Listing every grid layer fails at the
       first connection, and listing fewer leaves the grid unchecked there.
     - serious
     - The change keeps to M2 to M4 and V1 to V3, with its via landings on
       M1. ``layers`` lists M5 to M9 and V4 to V8, the layers it leaves as
       they were, and the grid on the others rests on the sign-off's grid and
       drop checks. The run record names the changed layers.
     - sign-off of ``accentor_ilv_2_1``, frozen check; changed layers from
       ``scripts/metal_change.py`` in run record ``r08_revision``
   * - 47
     - The release 2.1 patches would rebuild releases 1.1 and 2.0. The
       Makefile applied every ``eco/*.patch`` to the one source copy that the
       release 1.1 ECO, the release 2.0 synthesis, the design file and CI
       use, so release 2.0 would be resynthesised with the register, its
       layout would move, and the 2.1 start database would already hold the
       new function. No 2.0 checksum caught it.
     - serious
     - Releases 1.1 and 2.0 take exactly the two release 1.1 patches.
       Release 2.1 has its own source copy (``build/rel21/src``), patch list
       and design file (``eco/design_2_1.json``). Release 2.0's final DEF
       checksum is compared as release 1.0's is (``make rebuild-check-2``).
     - clean run: rebuild checks of 1.0 and 2.0, and release 1.1 signing off
       again
   * - 48
     - Sixteen tie-set field gates, as first planned, would put fourteen
       gates tied low where no proof sees them. ``equiv``, ``rtl``, the
       gate-level bench and the register test all pass with one of them on
       the wrong net or open.
     - serious
     - Only the field's one bits (0 and 9) get gates. A later change takes
       spare gates for its own bits.
     - gate-level testbench of ``accentor_ilv_2_1``, ``config`` run, on the
       changed netlist
   * - 49
     - A ``REVISION`` header could corrupt a held response.
       ``request_word`` loads in every cycle and ``response_data`` holds a
       pending read through an enable multiplexer ahead of D. With an
       ``ERRORS`` read held by ``cfg_out_ready`` low and the header
       0xA520000E waiting, terms joined at the D pins add bits 0 and 9 to
       the held word: a false excess-skew error and a false lane 1
       underflow. The bench's held-response case waited with a ``CONTROL``
       header.
     - serious
     - The terms join the register value ahead of the hold multiplexer, on
       the product terms that feed ``response_data[0]`` and ``[9]`` while no
       response waits. The interface's table of requests that meet has the
       row, and the ``config`` run holds an ``ERRORS`` response with a
       ``REVISION`` header waiting. The same run fails on RTL that joins the
       value after the hold (``make revision-bench-fault``).
     - ``config`` run on the 2.1 RTL and on the changed netlist
   * - 50
     - "No point left undecided" cannot pass the ``rtl`` check: in release
       2.0, 32 of 47,514 compare points rest on random runs, and a metal-only
       change keeps those cells.
     - serious
     - ``equiv`` proves every point against the resynthesised 2.1 RTL.
       ``rtl`` is taken as the sign-off judges it, with its random-run
       points those of release 2.0 and none in the new logic.
     - sign-off's ``equiv`` and ``rtl`` items of ``accentor_ilv_2_1``, with
       their points lists
   * - 51
     - Clocks were taken as unchanged because no clock net is touched, but
       the ``cclk`` trunk crosses the same bank gap and the change routes
       new nets there.
     - minor
     - The targets report is rerun on the 2.1 database.
     - targets report of release 2.1
   * - 52
     - Release 2.0 meets the +50 ps setup goal through its final repair's
       resizing, and its worst end lies in the configuration unit beside the
       change. A metal-only change cannot resize.
     - minor
     - The budget counts the slack of each tapped net's paths, and a spare
       buffer isolates a tap that would cost slack. The change taps only
       nets with one short branch and joins its terms on inputs with slack
       to spare.
     - sign-off's setup at SS on ``accentor_ilv_2_1``, with the new and
       tapped paths in run record ``r08_revision``
   * - 53
     - A register test under its own plusarg would be left out of the
       nineteen gate-level runs.
     - minor
     - The test goes into the ``config`` run.
     - gate-level testbench of ``accentor_ilv_2_1``
   * - 54
     - ``REVISION`` reads 0 in releases 1.0, 1.1 and 2.0 alike, so it does
       not tell 1.0 from 1.1 or 2.0.
     - minor
     - The interface says so. The register serves release 2.1 and later
       releases.
     - no run
   * - 55
     - A memory clock gate as first planned takes the macros' lead and breaks
       the clock-pin slew: the smallest gate gives about 330 ps of transition
       into a macro clock pin at SS, and the clock stage took macro pins only
       from the clock port's own net, so a pin behind a gate would lose release
       2.0's lead and the macro-input hold cells would grow.
     - serious
     - Each gate drives its pin through a BUFx4 beside the macro (42.0 to
       43.3 ps at TT). The clock stage holds each gate's clock input off the
       tree and joins it with a buffer beside the tap it takes, as far up as
       the lead needs, and the final repair sizes that buffer on the routed
       parasitics: the pins lead by 35.2 to 52.2 ps at SS within the 68.2 ps
       of ``cclk`` skew. In the sign-off the memory gates' enables keep at
       least +116.4 ps of setup at SS, and the macro-input hold cells are
       1,574 against release 2.0's 1,945.
     - targets report and buffer census of release 3.0; ``clocks`` and
       ``slack`` of ``accentor_ilv_3``
   * - 56
     - The clock-tree lever had no room on ``cclk``, and a tree change moves
       the port budgets of the views, which count from each clock's mean
       arrival.
     - serious
     - The trees keep 70 ps of skew and 300 ps of insertion, and the clock
       stage trims each tree to release 2.0's mean arrival. ``cclk``,
       ``lclk0``, ``lclk1`` and ``lclk3`` lie within 2.4 ps of release 2.0's
       at SS. ``lclk2`` lies 6.3 ps later and stands open in
       ``signoff/pending`` with its cause. No leaf was made smaller for power.
     - targets report of release 3.0 beside release 2.0's; the integration
       notes' table of mean arrivals
   * - 57
     - Hold at its cause was listed as a power lever, though the hold cells
       draw well under 1 mW.
     - minor
     - The budget drops it (0.63 mW in all hold cells), keeps the write
       clocks free and gives the banks 5.86 mW of the 8.19 mW. The banks
       saved 5.84 mW as built, the read clocks 1.54 mW.
     - ``make power-budget``; run record ``r09_power``
   * - 58
     - A read-gate enable with logic of its own could not be judged by the
       mutants, which cut the register file out.
     - minor
     - Each gate's enable is the net of its port's enable (``ce_in``, and
       ``issue`` for a read port). The mutants catch 28 of 30 and 20 of 20 on
       the 3.0 sources, and neither survivor lies in a gate's enable.
     - ``mutants`` of ``accentor_ilv_3``
   * - 59
     - Measuring release 2.1 in the steady window through its own
       configuration would change its recorded power.
     - minor
     - ``signoff/accentor_ilv_2_1_window.toml`` measures it with an output
       folder of its own (131.53 mW), and the clock network's part is taken
       from the clock class and the register counts.
     - ``make power-budget`` beside the power of ``accentor_ilv_3``
   * - 60
     - Facts of the plan: the register files' enables are ``ren_in`` and
       ``wen_in``, the macros' power was split out once, and the spares are
       360 cells and 72 ties.
     - minor
     - The plan was corrected.
     - no run
   * - 61
     - CI already took 22.7 minutes, and a flat layout needs much memory.
     - minor
     - Release 3.0's placement and early sign-off take release 2.0's place in
       CI. ``make signoff`` starts release 3.0's layout only when release
       1.1's is done, so that no more than two layouts run at once.
     - CI, 12 steps passed in 19.7 minutes (run record ``r09_power``); the
       clean run of commit adcb882, in one piece with nothing beside it, at
       most two layouts and three sign-offs at once: 46.5 of 47 GB at its
       peak, with a swap file added during the run (0.5 GB used); the clean
       run before it, whose release 1.1 sign-off was killed by the memory
       limit when a fourth sign-off ran beside it
   * - 62
     - The request's margin of 32 host words did not cover a settings
       transfer that runs when the second request leaves: at 1,261 symbols and
       43 ns, a ``LOCK_THRESHOLDS`` write of its own value a few cycles before
       delays the request past the earliest lane's next marker, that lane
       re-slips a period late and the attempt ends in excess skew.
     - serious
     - After a lookup the request waits for an idle settings handshake, and
       the margin is 48 host words, which covers a transfer that starts in the
       request's own cycle (Accentor-ILV specification, Lookup).
     - ``test=mode1_bringup``, the cases with threshold writes during the
       lookup
   * - 63
     - When a lookup outlasts the next marker's rows, the full held buffers
       drop them, and the marker wait after a return catches the marker after
       it, so the attempt takes three periods more than mode 0, not two.
     - minor
     - The specification says so. The bound of four periods and 600 host
       words holds, because this needs a period of about 490 host words or
       less.
     - ``test=mode1_bringup`` at 1,000 symbols with table reads (4.99
       periods)
   * - 64
     - The plan did not say whether the distance test applies again after a
       return to the marker wait, and read so, an attempt at 1,200 symbols
       and 43 ns would return once every period.
     - minor
     - The test applies once, after the lookup. After a return the attempt
       goes on as in step 2.
     - ``test=mode1_bringup`` at 1,176 to 1,204 symbols (3.98 to 4.00
       periods)
   * - 65
     - The lookup's 23 cycles a sub-stream were itemised as 22, and the number
       of table reads that can meet a compare was underestimated: reads come
       one in four cycles, so six meet each sub-stream's compares, 96 in all.
     - minor
     - The specification itemises the 23 cycles and gives 464 cycles at most,
       and the bring-up time with table reads from 1,550 symbols.
     - ``test=mode1_bringup`` at 1,550 symbols with table reads (3.00
       periods); no run reads the table at the highest rate
