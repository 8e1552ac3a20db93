Accentor-ILV specification
==========================

Accentor-ILV is the host-to-line FEC-lane deskew and convolutional interleaver
for one 400G flow of an 800G optical DSP. Four 800GAUI-8 host lanes enter on the
west edge as 100-bit words, each on its own recovered clock. Together they carry
sixteen RS(544,514) FEC lanes. The block locks to the alignment markers of every
FEC lane, removes the skew between lanes, restores lane order, runs each of the
two line lanes through a three-path convolutional interleaver, encodes every
120-bit message with a (128,120) extended Hamming code, inserts pad and hands
two 200-bit words per core cycle to the line transmitter on the east edge. A
416-bit receive-path bus passes through the block from east to west.

The block is built in ASAP7 and implemented flat as one level, ``accentor_ilv``.
The RTL that implements this specification is frozen at commit 156d2a3. A
later change to it needs a reason from a report, a review or a failing test,
recorded with the run records.

Release 1.1 adds lane identification by the unique marker bytes as a
functional ECO on the routed release 1.0 database. It is described in the
section "Release 1.1: lane identification by the unique marker bytes", and
the sections it changes say so. With ``CONTROL`` bit 2 clear, release 1.1
behaves exactly as release 1.0.

The ports, registers and configuration packets are specified in the
Accentor-ILV interface manual. The review findings against this plan and their
fixes are in the Accentor-ILV design review.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Host lane
     - 100 bits per ``lclk``, 1.0625 GHz, 106.25 Gb/s; four FEC lanes of 25
       bits, bit-interleaved
   * - Line lane
     - 200 bits per ``cclk``, 1.134375 GHz, 226.875 Gb/s; eight FEC lanes
   * - Frequency relation
     - ``cclk`` is locked to the host lanes at 363/340
   * - Buffer reads
     - one row of every buffer together, in 340 of every 363 ``cclk`` cycles
   * - Alignment marker spacing
     - 278,528 symbols (2,785,280 bits) per FEC lane, held in a register
   * - Interleaver word
     - 40 bits (four 10-bit RS symbols); a message is three words
   * - Pad
     - 8 bits after every 68 codewords of each line lane
   * - Whole pattern
     - 1,089 ``cclk`` cycles, 1,020 reads, 1,700 codewords, 25 pads per line lane

The output carries 2 x 200 bits x 1.134375 GHz = 453.75 Gb/s, of which 425 Gb/s
is host data. The pad makes up the difference exactly:
(68 x 128 + 8) / (68 x 120) = 363/340.

Bit order
---------

Bit 0 of every bus is the first bit in time. In a host word, bit ``4k + s``
is bit ``k`` of sub-stream ``s`` (``s`` = 0 to 3, ``k`` = 0 to 24). A 10-bit
symbol, a 40-bit word, a 120-bit message, a 128-bit codeword and a 200-bit line
word are each sent from bit 0 upwards.

Alignment markers
-----------------

Every FEC lane carries a 120-bit alignment marker once per marker period. The
marker layout follows the 400GBASE-R alignment markers (IEEE 802.3, clause 119,
alignment marker mapping): CM0, CM1, CM2, UP0, CM3, CM4, CM5, UP1, UM0, UM1,
UM2, UP2, UM3, UM4, UM5, eight bits each, CM0 first and each byte least
significant bit first.

.. list-table::
   :header-rows: 1

   * - Field
     - Marker bits
     - Use in this block
   * - CM0 to CM2
     - 0 to 23
     - matched: 0x9A, 0x4A, 0x26
   * - CM3 to CM5
     - 32 to 55
     - matched: 0x65, 0xB5, 0xD9
   * - UM0
     - 64 to 71
     - mode 0: lane number in bits 3:0; mode 1 (release 1.1): looked up with
       UM1 and UM2
   * - UM1, UM2
     - 72 to 87
     - mode 1 (release 1.1): looked up with UM0
   * - all others
     - 
     - not checked

A marker is recognised when all 48 common bits match. In identification mode
0, the lane number of a FEC lane is UM0 bits 3:0 of the marker at which it
locks, a field of the project's own. In mode 1 (release 1.1) the 24 unique
bits UM0 to UM2 are looked up in a table that software loads, as the section
on release 1.1 describes, so that a host that sends the 400GBASE-R markers is
identified.

The spacing is held in ``MARKER_SPACING`` in symbols. The default of 278,528
symbols is 111,411 words of 25 bits plus 5 bits, so a marker's bit offset within
its word moves by 5 bits from one period to the next. Tests shorten the spacing.
It must be a multiple of 10 bits, which every setting in symbols is, and at
least 1,000 symbols.

Lane front end
--------------

Each host lane has its own front end on its own ``lclk``. It registers the host
word, splits it into four sub-streams of 25 bits and runs, for each sub-stream,
marker lock, a bit slip of 0 to 24 and a word delay of 0 to 3. Every ``lclk``
cycle it writes one 128-bit row into its elastic buffer.

Marker lock
~~~~~~~~~~~

Each sub-stream has its own lock state machine.

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
   * - Hunt
     - All 25 bit positions of every word are searched for the common bits. A
       match starts tracking at that position and moves to Verify with a count
       of one.
   * - Verify
     - At each tracked position, one marker spacing later, a match increments
       the count and a miss returns to Hunt. Hunt resumes with the word after
       the one that holds the missed marker's position. When the count
       reaches the lock threshold, the sub-stream is locked.
   * - Locked
     - A match clears the miss count and a miss increments it. When the miss
       count reaches the unlock threshold, the sub-stream returns to Hunt.
       Hunt resumes with the word after the one that holds the missed
       marker's position.

The lock and unlock thresholds are in ``LOCK_THRESHOLDS``. A host lane reports
locked 7 ``lclk`` cycles after all four of its sub-streams are locked, and its
lane numbers change only while it reports unlocked. ``STATUS`` follows a
lane's lock or loss of lock, and a loss of lock or lane reset while aligned
sets its ``ERRORS`` bit and takes ``line_valid`` low, within 24 ``cclk`` cycles
of the host word that completes the deciding marker (of the reset pin for a
lane reset). While a sub-stream is locked, the marker flag and bit offset in
its rows come from the tracked position, not from the match, so a marker with
bit errors below the unlock threshold passes unnoticed. A change of the spacing
or thresholds in force, as received from the core, returns all four sub-streams
to Hunt.

Re-slip and word delay
~~~~~~~~~~~~~~~~~~~~~~

Each sub-stream's output word is 25 bits of its stream starting at its slip
position. A re-slip request from the core is applied at the next tracked marker
of each sub-stream: the slip is set so that the marker starts at bit 0 of an
output word. The front end notes in which ``lclk`` cycle each of its four
re-slipped markers appeared. Once all four have appeared, each sub-stream is
delayed by the number of words by which it is early, so that all four markers
leave in the same row. A spread of more than three words is reported as a slip
error, which the core treats as excess skew.

The bit slip and word delays change only at a re-slip. Afterwards the marker of
the period ``m`` periods later leaves at bit offset ``(10 x m x S) mod 25`` of
its word, where ``S`` is the spacing in symbols, on all sixteen FEC lanes alike.

Row format
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Row bits
     - Contents
   * - 25s + 24 : 25s
     - output word of sub-stream ``s`` (``s`` = 0 to 3), bit 0 first in time
   * - 100 + s
     - marker flag of sub-stream ``s``: a tracked marker starts in this word,
       set only while the sub-stream is locked
   * - 108 + 5s : 104 + 5s
     - bit offset of that marker, 0 to 24
   * - 127 : 124
     - zero

A lane reset clears the front end: no sub-stream is locked, slip and delays are
zero and the write pointer returns to zero. Host words are ignored during a
lane reset.

Elastic buffer
--------------

Each host lane writes a 64-row by 128-bit buffer built from two 64 x 64
two-clock macros. The write side runs on ``lclk`` and the read side on ``cclk``.
Both pointers are 7-bit counters carried across as Gray code through three-flop
synchronisers. The fill seen by the core is its synchronised copy of the write
pointer minus its read pointer. The write side counts the fill against its
synchronised copy of the read pointer.

While the write side's lane is locked, a row that finds the buffer full (64
rows) is dropped and the lane's overflow flag is set. The flag stays set until
the next re-slip request. A read with a synchronised fill of zero while aligned
is an underflow.

Deskew and read pattern
-----------------------

The core reads the buffers in two ways. While not aligned, each read pointer
follows its own write pointer: a row is read whenever the synchronised fill is
not zero, and a fill above 8 rows moves the read pointer to the write pointer in
one step. Such a step is not a Gray-code step, so the write side may see a
false full for a few cycles and drop rows. This happens only before the
re-slip request, which clears the overflow flag, and those rows are never used. Once aligned, all four buffers are read together, one row each, at
the cycles given by the rate accumulator.

Alignment
~~~~~~~~~

Alignment runs as below. A failed step restarts it from the beginning.

#. Wait until all four host lanes are locked.
#. Wait for a row with a marker flag on any lane, then for 64 further rows
   with no marker flag on any lane. Rows are counted on host lane 0's reads,
   and a marker flag on any lane restarts the count. Markers of one period then lie behind the
   core on every lane, so the next marker on every lane belongs to the same
   period.
#. Send a re-slip request to all four lanes.
#. Read each buffer until the row at its head has all four marker flags set at
   bit offset 0, then hold that buffer.
#. When all four buffers are held, wait until the smallest synchronised fill is
   at least 4 rows, which is 7 to 8 rows in the buffer after the synchroniser
   delay. The block is then aligned and the rate accumulator starts two cycles
   later.

During steps 4 and 5, a synchronised fill above 56 rows on any lane, an
overflow, or a slip error ends the attempt and sets the excess skew error.

The buffer is 64 rows deep. The largest legal skew, 43 ns between host lanes, is
46 rows, and the word delay inside a front end adds 3, so the earliest lane
runs 49 rows ahead of the latest. In steady traffic at that skew the
synchronised fills read 54 to 56 rows on the earliest lane and 5 to 7 on the
latest, and the write side sees the read pointer 2 to 4 rows late through its
synchroniser. The start fill of 4 splits the remaining rows between the two
sides, so that the block tolerates 1.0 ns of core-clock phase wander at 43 ns of
skew. A start fill of 6 tolerated under 0.5 ns, and 1.5 ns overflows the
earliest buffer.

Rate accumulator
~~~~~~~~~~~~~~~~

The rate accumulator starts at 0 in the first cycle after alignment. In every
cycle it adds 340. When the sum reaches 363, 363 is subtracted and the four
buffers are read in that cycle. Reads are counted in pairs from the first read
after alignment, which reads the four marker rows. The first read of every
pair is an even read.

Checks while aligned
~~~~~~~~~~~~~~~~~~~~

At every read, the four rows are compared.

* A marker flag on any of the sixteen sub-streams must come with marker flags on
  all sixteen (marker line-up error otherwise).
* The sixteen bit offsets of such a row must be equal (marker offset error
  otherwise).
* At such a row, crossbar output ``k`` must receive lane number ``k`` through
  the lane map (lane order error otherwise).
* The synchronised fill must not be zero (underflow error).

The loss of lock on any lane, an overflow on any lane, a lane reset or any of
the errors above sets the matching sticky bit in ``ERRORS``, sets
``line_valid`` low and restarts alignment. A lane-map write also restarts
alignment, without an error.

Lane crossbar
-------------

The sixteen sub-streams are numbered ``4h + s`` by host lane ``h`` and
sub-stream ``s``. Crossbar output ``k`` takes the sub-stream that the lane map
names for it. Outputs 0 to 7 feed line lane 0 and outputs 8 to 15 line lane 1.
With the lane map set correctly, output ``k`` carries FEC lane ``k``.

Symbol mapper
-------------

Each line lane forms 40-bit words from its eight FEC lanes over each pair of
reads. The pair gives every FEC lane ``j`` (``j`` = 0 to 7, output ``8l + j``)
50 bits, or five symbols ``S(j,0)`` to ``S(j,4)``, where ``S(j,t)`` is bits
``10t`` to ``10t + 9`` of the 50. Symbol ``S(j,2)`` is split between the reads.
The words are made in this order:

.. list-table::
   :header-rows: 1

   * - Read
     - Symbols, in order
     - Words
   * - even
     - ``S(0,0)`` ... ``S(7,0)``, ``S(0,1)`` ... ``S(7,1)``
     - 4
   * - odd
     - ``S(0,2)`` ... ``S(7,2)``, ``S(0,3)`` ... ``S(7,3)``, ``S(0,4)`` ... ``S(7,4)``
     - 6

Symbol ``i`` of a word takes word bits ``10i`` to ``10i + 9``. Every three
consecutive words make a message, word ``w`` in message bits ``40w`` to
``40w + 39``. Words left over are carried to the next read. The first message
starts with the first word of the first read after alignment, whose four marker
rows begin the FEC lanes' markers. Messages are numbered from 0 there.

Convolutional interleaver
-------------------------

Each line lane has a convolutional interleaver as in the generic convolutional
interleaver with P = 3 and D = 124 (Inner code convolutional interleaver
latency trade-offs, generic representation of the per-lane interleaver). Output
message ``k`` is:

.. list-table::
   :header-rows: 1

   * - Output word
     - Source
   * - 0
     - word 0 of input message ``k - 248``
   * - 1
     - word 1 of input message ``k - 124``
   * - 2
     - word 2 of input message ``k``

A source message numbered below zero gives a word of zeros. With interleaver
bypass set, output message ``k`` is input message ``k``. The delay lines are
written in both settings, so a change of the setting takes effect at one
message boundary and every output message follows exactly one setting. A far-end
deinterleaver sees up to 248 messages after the change that mix both settings.

The longest path is 248 messages of 120 bits at 212.5 Gb/s, or 140.05 ns on
average and up to 141.05 ns for one word after cycle quantisation. This is above
the specification's 140 ns for the longest path. The 248-word depth is kept and
the 140 ns bound is listed as a miss at 141.05 ns.

Each delayed path is stored in its own single-port 64 x 256 bank, six words to
a row. A completed row is written in the cycle after its last word arrives, and
the next read row is read in the cycle after the row in use is left. Rows
complete on messages numbered 5 modulo 6, and read rows are left on messages
numbered 3 (near path) or 1 (far path) modulo 6. With at most two messages a
cycle, a write and a read of one bank never fall in one cycle, and each bank is
busy at most two cycles in three.

``ACCUMULATION_ROWS`` (1 to 4) sets how many rows of write accumulation each
path has. At one row, a word that arrives with the last word of a row waits in
a one-word spill register. A second spill word is never needed, because the
completed row is always written in the next cycle. More rows add registers and
no function, so the product uses one row, which also brings the block nearest
its planned size.

Extended Hamming encoder
------------------------

Each message ``d[119:0]`` becomes codeword ``c[127:0]``:

* ``c[119:0] = d[119:0]``;
* ``c[120 + i]``, for ``i`` = 0 to 6, is the exclusive OR of every ``d[j]``
  whose column value ``h(j)`` has bit ``i`` set, where ``h(0)`` to ``h(119)``
  are the integers from 3 to 127 that are not powers of two, in increasing
  order;
* ``c[127]`` is the exclusive OR of ``c[126:0]``.

Line gearbox
------------

Each line lane sends its codewords in message order and, after every 68
codewords, one 8-bit pad of value 0xA5 (bit 0 first). The stream is cut into
200-bit line words. The first line word starts with bit 0 of codeword 0, and
``line_valid`` rises with it. The first line word leaves the output register
two cycles after codeword 0 enters the codeword register.

Latency
-------

In bypass, every bit leaves the block at most nine ``cclk`` cycles after the
read that took it from the elastic buffer, counting the read cycle and the
output register cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at its end
   * - 1
     - buffer macro read
     - read register
   * - 2
     - crossbar select
     - crossbar register
   * - 3
     - symbol mapper and message assembly
     - message register
   * - 4
     - interleaver path select
     - interleaver output register
   * - 5
     - extended Hamming encode
     - codeword register
   * - 6
     - pad insert and extract
     - output register (``line_data``)

The waits that make up the remaining three cycles are the idle read in each 363
cycles, the second read of a pair and a codeword that straddles two line words.
A count over the whole 1,089-cycle pattern with the accumulator starting at 0
and the gearbox start above gives nine cycles as the worst case.

Feedthrough
-----------

``ft_in`` passes to ``ft_out`` through exactly two ``cclk`` register stages.
Placement decides where the stages lie, and both came out in the read column
(Accentor-ILV floorplan and clocking, Columns). The stages have no reset, so a
reset of this block never interrupts the receive path.

Size budget
-----------

The plan gave the units about 42,000 cells and the clock trees, repair and
hold buffers about 8,000 more, or about 50,000 placed cells. The table sets the
plan's estimates beside the cells counted in the synthesised netlist
(``build/synth/accentor_ilv.v``) and in the routed netlist
(``build/flow/final/accentor_ilv.v``) of run record ``r05_closure`` (one
accumulation row). Macros, taps and fill are not counted.

Synthesis names every register by its place in the hierarchy (for example
``u_front_end0.host_word[77]``) but numbers the combinational cells without
one. A register counts in the unit of its prefix. A combinational cell counts
in the unit whose registers or macros its output reaches through other
combinational cells. A cell that reaches only output ports counts in the unit
of the registers that drive it, and a cell that reaches several units counts
on a row of its own. In the routed netlist a cell kept from synthesis keeps its
unit, and the cells that the flow added are counted by kind.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Plan
     - Synthesised
     - Routed
   * - ``lane_front_end``
     - 4
     - 13,600
     - 22,149
     - 22,060
   * - ``elastic_buffer``
     - 4
     - 1,400
     - 3,695
     - 3,620
   * - ``settings_handshake``
     - 4
     - in ``config_port``
     - 907
     - 907
   * - ``deskew_control``
     - 1
     - 500
     - 626
     - 626
   * - ``lane_crossbar``
     - 1
     - 4,000
     - 4,003
     - 4,003
   * - ``symbol_mapper``
     - 2
     - 3,200
     - 2,487
     - 2,478
   * - ``convolutional_interleaver``
     - 2
     - 9,200 at two rows
     - 9,113
     - 9,100
   * - ``hamming_encoder``
     - 4
     - 1,600
     - 1,735
     - 1,735
   * - ``line_gearbox``
     - 2
     - 6,400
     - 7,860
     - 7,792
   * - ``config_port``
     - 1
     - 1,500
     - 866
     - 866
   * - ``feedthrough``
     - 1
     - 850
     - 1,664
     - 1,664
   * - ``reset_sync``
     - 5
     - 
     - 15
     - 15
   * - cells shared by several units
     - 
     - 
     - 377
     - 373
   * - scan output placeholders, replaced by the chain stitch
     - 
     - 
     - 16
     - 0
   * - Units in all
     - 
     - about 42,000
     - 55,513
     - 55,239
   * - Hold buffers
     - 
     - 
     - 
     - 2,722
   * - Timing repair buffers and inverters
     - 
     - 
     - 
     - 388
   * - Logic remapped by timing repair
     - 
     - 
     - 
     - 192
   * - Slew and load buffers
     - 
     - 
     - 
     - 1,518
   * - Input port buffers
     - 
     - 
     - 
     - 855
   * - Output port buffers
     - 
     - 
     - 
     - 851
   * - Clock tree buffers
     - 
     - 
     - 
     - 489
   * - Macro clock pin buffers
     - 
     - 
     - 
     - 20
   * - Tie cells
     - 
     - 
     - 
     - 606
   * - Scan output buffers
     - 
     - 
     - 
     - 16
   * - Added by the flow in all
     - 
     - about 8,000
     - 
     - 7,657
   * - Block
     - 
     - about 50,000
     - 55,513
     - 62,896

The chain stitch and timing repair removed or replaced 274 cells of
synthesis, so the units hold 55,239 cells after routing. The block is 26%
above the plan's 50,000 placed cells, because the units came out 32% above
the plan's 42,000 cells at synthesis for the following reasons:

* Each front-end sub-stream compares the 48 common marker bits at all 25 bit
  positions (100 comparators of 48 bits a host lane), and keeps 125 history
  and 124 delay flops for the slip and word delay (run record
  ``r01_first_synthesis``).
* Every ASAP7 flop has an inverted output only, so a register bit used in
  true form also costs an inverter. The feedthrough is 832 flops and 832
  inverters against the plan's 850 cells.
* Each elastic buffer has 236 registers, 124 of them its read register,
  which the plan's 350 cells did not cover.
* Each gearbox has 673 registers for its 400-bit buffer and 200-bit output
  word, with the insert and extract shifts between them.

The flow added 7,657 cells, within the plan's 8,000. Hold repair placed 2,722
buffers, 2,126 of them on paths whose worst hold check is at a macro input
(buffer census). The ``scan_en`` net takes 581 of the repair and slew
buffers, and nearly every port bit has a buffer of its own (1,706 in all).
The layout of run record ``r04_signoff`` added 12,933 cells, 5,630 of them
hold buffers, before the changes to repair and hold described in the
Accentor-ILV floorplan and clocking, Inserted buffers.

The configuration port and the four settings transfers come to 1,773
synthesised cells against the plan's 1,500 for both, and the mappers came out below the plan.
The per-unit table of run record ``r01_first_synthesis`` is at two
accumulation rows.

Release 1.1: lane identification by the unique marker bytes
-----------------------------------------------------------

A host that sends the 400GBASE-R markers carries the FEC lane in the unique
bytes UM0, UM1 and UM2 of each marker, whose values differ per lane and do
not hold the lane number in UM0 bits 3:0. Release 1.0 locks to such traffic,
but its lane-order check then fails at every marker row and alignment never
completes. Release 1.1 adds a second identification mode that looks the 24
unique bits up in a table of sixteen entries that software loads. It is
built as a functional ECO on the routed release 1.0 database. Ports, rates,
latency and the deskew range are unchanged.

Identification mode
~~~~~~~~~~~~~~~~~~~

``CONTROL`` bit 2 selects the mode. It is 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Lane number of a sub-stream
   * - 0
     - UM0 bits 3:0 of the marker at which the sub-stream locked, as in
       release 1.0
   * - 1
     - the index of the one ``UNIQUE_MARKER`` entry equal to UM2, UM1 and UM0
       of the sub-stream's marker, taken anew in every alignment attempt

Entry ``i`` (``UNIQUE_MARKER_i``, address 0x10 + ``i``) holds {UM2, UM1, UM0}
in bits 23:0, so that entry bit ``j`` is marker bit ``64 + j``. The table is
reset to zero. Software loads it in mode 0 and then sets bit 2. This design
holds no values of its own for the table. The interface manual gives the
registers, and the ``ERRORS`` and status bits that release 1.1 adds.

The core keeps its own copy of the sixteen lane numbers, the 64 ``cclk`` flops
of release 1.0 that feed the lane-order check and ``LANE_NUMBERS``. In mode 0
the copy of a host lane takes the numbers that the lane received when its
synchronised locked bit rises, as in release 1.0, and again at a change to
mode 0 while the bit is set, so that the received numbers stand right after a
change from mode 1. In mode 1 the lookup writes it.

Only a ``CONTROL`` write that changes bit 2 is a mode change. It restarts
alignment without an error, in any state, as a lane-map write does. A table
write restarts alignment in the same way in mode 1, and changes only the
entry in mode 0. A ``CONTROL`` write that leaves bit 2 as it is (a bypass
write) behaves as in release 1.0.

Taking the unique bits
~~~~~~~~~~~~~~~~~~~~~~

After the re-slip of an attempt, every marker starts at bit 0 of its word and
the four buffers are held at the row with the four marker flags, row ``r``.
Marker bits 64 to 74 then lie in word bits 14 to 24 of row ``r + 2``, and
marker bits 75 to 87 in word bits 0 to 12 of row ``r + 3``. The unique bits
are taken from these two rows in ``cclk``, from the read register of each
buffer through a 16-way select of the sub-stream, while the buffers stay held.
No front end changes and no signal crosses a clock domain that did not before.
Only the re-slipped marker lies at bit 0, because later markers move by 5
bits a period, so the bits are taken from that marker alone.

Lookup
~~~~~~

In mode 1, an attempt that reaches step 5 of the alignment procedure after
its first re-slip, with its buffers held and the smallest synchronised fill at
least 4 rows, does not yet align. It runs a lookup first:

#. The busy bit is set and every valid bit is cleared.
#. For each sub-stream ``n = 4h + s`` in turn, ``n`` = 0 to 15, rows ``r + 2``
   and ``r + 3`` are read again from every buffer, the 24 unique bits of
   sub-stream ``s`` of host lane ``h`` are taken, and they are compared with
   entries 0 to 15, one entry a cycle. These reads leave the read pointer, and
   the copy of it that the write side sees, at row ``r``, so that a full
   buffer never overwrites rows ``r`` to ``r + 3``.
#. The number of sub-stream ``n`` is the index of the one equal entry, and its
   valid bit is set. With no equal entry, or with two or more, the valid bit
   stays clear and the number is 0.
#. After sub-stream 15 the busy bit is cleared. The lookup takes 368 ``cclk``
   cycles, 23 a sub-stream (three cycles to read the two rows, two to take the
   bits, 16 compares and two to count and write the result), and one cycle
   more for each ``UNIQUE_MARKER`` read that meets a compare, because a
   register read takes the entry select in the cycle of its read header. Reads
   come at most one in four cycles, so at most six meet the compares of one
   sub-stream, and the lookup takes at most 464 cycles.

If every sub-stream is valid, the buffers return to following their write
pointers and the attempt goes on from the quiet-row count of step 2: 64 rows
with no marker flag, a second re-slip request, hold and start fill as in
steps 3 to 5. At that second step 5 the block aligns, with no second lookup.
The lane-order check at every marker row, the first read's row included, uses
the looked-up numbers. If any sub-stream is not valid, the unknown-marker bit
of ``ERRORS`` is set and the attempt restarts from step 1. A restart in the
lookup's last cycle wins, and no error is set then.

The second request must reach every lane before that lane's next marker, and
a lookup can end anywhere in the marker period. The core therefore counts the
distance to the earliest lane's next marker from the first buffer hold of the
attempt, at 2.5 symbols a host word and 340 host words in 363 ``cclk`` cycles,
against the spacing in force. After the lookup the quiet-row count sends the
request only while more than 48 host words remain and no settings transfer
runs, and at the end of the count it waits for a running transfer to end.
Once 48 or fewer remain, the attempt returns to the marker wait of step 2 and
goes on from there as in step 2, without the distance test, so the request
goes out after the next marker has passed on every lane. The 48 host words
cover the earliest marker's way to its buffer hold (about 14 host words, word
delay included), a settings transfer that starts in the cycle of the request
(about 20 ``cclk`` cycles) and the request's own way to the front ends (about
5 cycles).

The excess-skew checks of steps 4 and 5 do not apply during the lookup. The
held buffers fill up in every lookup, and rows that find a buffer full are
dropped and set the overflow flag. Those rows are never used. The second
re-slip request clears the flag when each lane acts on it, and the core waits
for every lane's acknowledgement of that request, and for the cleared flag to
pass its synchroniser, before the checks of step 4 begin.

A restart request, a mode change, a table write in mode 1, a loss of lock, a
lane reset or a core reset cuts a running lookup short. Busy and every valid
bit are then cleared and no error is set. The next attempt takes the bits
anew. As at every step of the procedure, a lane that loses lock or enters
reset between the lookup and alignment restarts the attempt from step 1, so
numbers looked up before a relock are never used after it. A mode change to 0
clears the valid bits, which stay clear in mode 0.

Bring-up time in mode 1
~~~~~~~~~~~~~~~~~~~~~~~

Every attempt in mode 1 takes the unique bits and looks them up before its
first checked marker row, so that a relock with other lanes is seen at the
next attempt and a marker with a bit error in its unique bytes costs one
attempt. When the lookup and the 64 quiet rows after it end more than 48 host
words before the earliest lane's next marker, the second re-slip is applied at
that marker, and an attempt in mode 1 takes one marker period more than in
mode 0. Otherwise it is applied one marker later, and the attempt takes two
periods more, or three when the lookup outlasts the next marker's rows, which
the full held buffers then drop. At 43 ns of skew the first case holds from a
spacing of about 1,290 symbols (516 host words a period), and from about
1,510 symbols with ``UNIQUE_MARKER`` reads in every fourth cycle of the
lookup. At the default spacing the marker period is 111,411.2 host words, or
104.9 us.

From the cycle in which all four lanes report locked, alignment in mode 0
completes within two marker periods and 200 host words. In mode 1 it
completes within three marker periods and 600 host words at spacings of
1,300 symbols and more, or 1,550 and more while software reads
``UNIQUE_MARKER`` during the lookup, and within four periods and 600 host
words below.

Resets in release 1.1
~~~~~~~~~~~~~~~~~~~~~

The table, the mode bit, the valid and busy bits and the unknown-marker bit
are in the core domain. A core reset clears them all, so the block returns to
mode 0 with an empty table. A lane reset alone leaves them as they are. It
cuts a running lookup short, without an error, and in mode 1 the next attempt
after the lane relocks runs a new lookup.

Size budget of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change must fit the routed release 1.0 block. Utilisation counts cells,
taps and macros over the core, and reads 53.0% on the core of 130.356 x
262.710 um (34,246 um2) of run record ``r05_closure``. One point is therefore
342 um2. The cells are counted by part
before the RTL is written, from the ASAP7 cell areas (scan flop 0.365 um2,
clock gate 0.262 um2, two-input gate 0.06 to 0.13 um2).

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Other cells
     - Area, um2
   * - Table: 16 entries of 24 bits, one clock gate an entry, reset through a
       shared masked data word
     - 384
     - 16 gates, 40 decode
     - 147
   * - Entry select, shared by register reads and the lookup (24 bits, 16 to 1)
     - 
     - 260
     - 30
   * - Register decode and read of the table, mode bit, status and error bit
     - 2
     - 60
     - 7
   * - Lookup control: states, sub-stream, entry and step counters, busy
     - 16
     - 60
     - 12
   * - Taken bits and their comparator
     - 24
     - 60
     - 15
   * - Match index and count of the current sub-stream
     - 6
     - 15
     - 3
   * - Valid bits and the write path of the lane numbers in mode 1
     - 16
     - 100
     - 15
   * - Peek address and read enable in the four elastic buffers
     - 
     - 50
     - 5
   * - Select of the sub-stream's 24 bits from the four read registers
     - 
     - 240
     - 24
   * - Clock buffers for the new sinks, and repair and hold buffers of the new
       logic, about 15%
     - 
     - 200
     - 14
   * - Change in all
     - 448
     - about 1,100
     - about 272

The change adds about 1,550 cells and 272 um2, or 0.8 points, so that the
utilisation stays within a point of 53%. The lane numbers of mode 1 need no
new flops, because the core's copy of release 1.0 holds them. The table's 384
flops are fixed. Holding all 384 taken bits at once would add as much again,
and so would 16 comparators in parallel, so the bits of one sub-stream are
held at a time and compared with one entry a cycle. The select of the taken
bits could instead borrow a crossbar output, but that would rebuild the 25
selects of that output in the routed block, so the change uses a select of
its own.

Synthesis of the patched RTL gives 56,818 cells, 14,817 registers and
16,336 um2 against release 1.0's 55,525 cells, 14,365 registers and
16,097 um2: 1,293 cells, 452 flops and 239 um2 more, within the budget. The
452 flops are the 448 of the table above and four single-bit registers
(restart pulse, table select, unknown-marker bit and the second half of the
comparison). The ECO stage brings 1,797 new cells of that netlist into the
routed block, 452 flops and 16 clock gates among them, and sweeps 427 cells
of the release 1.0 logic that the change replaced. With the repair, hold and
slew buffers of the layout, the routed block holds 1,559 cells more than
release 1.0, 0.6% over this budget, and its utilisation reads 53.9%. Run
record ``r06_lane_id`` gives the routed counts.

Release 2.0: the release 1.1 function as a full build
-----------------------------------------------------

Release 2.0 has exactly the function of release 1.1, the RTL of ``rtl/`` with
``eco/lane_id_rtl.patch`` applied, and builds it through the whole flow as the
block's next full build instead of as an ECO. Ports, registers, rates,
latency and the bench are those of release 1.1, and its sign-off runs the
same nineteen bench runs. ``signoff/accentor_ilv_2.toml`` signs it off, with
goals of at least +50 ps of setup slack at SS in ``func`` and +5 ps of hold
slack at FF. Releases 1.0 and 1.1 stay as they are and still rebuild. The
Accentor-ILV floorplan and clocking, Release 2.0, describes its outline, spare
cells, buffer budget, ``scan_en`` tree, clocks and repair margins.

Size budget of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is sized as release 1.0 was, for 53% utilisation of the routed
block (cells, taps and macros over the core) in a die twice as tall as wide.
The routed release 1.1 block holds 10,172 um2 of cells, 187 um2 of taps and
8,097 um2 of macros (run record ``r06_lane_id``), which at 53% need a core of
34,824 um2 and a die of 133.596 x 267.192 um (35,696 um2). The floorplan
script sizes the core from the synthesised netlist with the growth of 1.09
measured on release 1.0 (run record ``r05_closure``) and adds the 41 um2 of
spare cells without growth. With an estimated 9,511 um2 of cells at synthesis,
scan flops included, it gives a die of 133.758 x 267.516 um (35,782 um2),
inside the specification's 35,900 um2. A synthesised area above about
9,577 um2 would exceed that limit, and the script would stop.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0 (``r05_closure``)
     - Release 1.1 (``r06_lane_id``)
     - Release 2.0 budget
   * - Logic, tie cells and scan output buffers
     - 41,622
     - 42,525
     - about 42,450
   * - Flops
     - 14,365
     - 14,817
     - 14,817
   * - Clock gates
     - 36
     - 52
     - 52
   * - Clock tree buffers
     - 509
     - 509
     - about 540
   * - Inserted by the flow (buffer census)
     - 6,364
     - 6,552
     - about 5,840
   * - Spare cells and their tie cells
     - 
     - 
     - 352
   * - Placed cells besides taps and fill
     - 62,896
     - 64,455
     - about 64,050
   * - Utilisation
     - 53.0%
     - 53.9%
     - 53.0% (estimate)

The release 2.0 figures are estimates made before its first layout. The
spare cells are 0.5% of the placed cells and count in utilisation. The flow's
inserted buffers are budgeted class by class against release 1.0's 6,364 in
the Accentor-ILV floorplan and clocking, Release 2.0. The 2,126 hold cells at
macro inputs stay, because the macro clock pins keep their lead of 45 ps. The
recovery comes from the hold cells at the feedthrough input and from a
designed ``scan_en`` tree of about 320 buffers, which replaces the 581 that
repair built.

The release 2.0 layout (run record ``r07_release_2``) came out at
133.758 x 267.516 um (35,782 um2), 53.0% utilisation and 63,886 placed cells
besides taps and fill, 164 fewer than the budget. The flow inserted 5,606
buffers, 234 fewer than budgeted, and 355 of them form the ``scan_en`` tree.
The spare cells came to 432 with their tie cells, 80 more than budgeted,
because each group has two tie cells and a second AND-OR gate and the grid
of 33 um needs 36 groups on the larger core.

Release 2.1: a revision register as a metal-only change
--------------------------------------------------------

Release 2.1 adds the read-only register ``REVISION`` at 0x0E, which reads
0x00000201: bits 15:8 hold the major release number and bits 7:0 the minor
one (release 3.1 reads as release 3.0). Every release until 2.0 reads ``ID`` as 0x41494C56 and 0 at 0x0E, so
software could tell table mode apart only by writing and reading back
``CONTROL`` bit 2. A value of 0 at 0x0E still means release 1.0, 1.1 or 2.0.
Everything else is release 2.0's function, ports and timing (Accentor-ILV
interface, Registers and Requests that meet).

``response_data`` loads the register value in every cycle in which no read
response waits, and ``request_word`` takes every word of ``cfg_in_data``,
also while the port is not ready. The two one bits of the value are therefore
joined to the register value ahead of the load enable, so that a held response
stays as it is while a ``REVISION`` header waits at the port. A write to 0x0E
has no effect and is answered as usual, and the value does not depend on the
identification mode, a reset or the state of alignment.

The register is made as a metal-only change of the routed release 2.0
database: spare cells are connected with new wires, existing wires are cut
where a pin changes its net, and every cell, fill and tap cell keeps its
master, name, place and orientation. Only bits 0 and 9 get gates, because the
other bits read 0 already. A later revision takes its own spare cells for the
bits that it sets. The RTL change is ``eco/revision_rtl.patch``, applied after
``eco/lane_id_rtl.patch`` to a source copy of release 2.1's own, and the bench
change ``eco/revision_bench.patch``, applied after ``eco/lane_id_bench.patch``,
adds the register's cases to the ``config`` run. Releases 1.1 and 2.0 keep
exactly the two release 1.1 patches. ``signoff/accentor_ilv_2_1.toml`` signs
the release off with release 2.0's goals: setup slack at SS in ``func`` of at
least +50 ps, hold slack at FF of at least +5 ps, and release 2.0's die and
throughput.

Budget of release 2.1
~~~~~~~~~~~~~~~~~~~~~

The change takes nine spare gates and no tie cell beyond those already wired,
from three groups in the bank gap beside the configuration unit. It adds nine
nets, taps eleven, and cuts the inputs of the nine gates off their tie nets
and the data inputs of ``response_data[0]`` and ``response_data[9]`` off
their old nets. The cells, nets, estimated wire and slack are given in the
Accentor-ILV floorplan and clocking, Release 2.1. Cells, utilisation (53.0%),
the die and the placed cell count (63,886 besides taps and fill) stay those of
release 2.0. The figures of this budget were estimated from the cell places of
the release 2.0 database before the change was made.

The change as built takes nine spare gates, eight from group 18 and one from
group 17, against the budget's nine from three groups, and joins the terms
ahead of the hold multiplexer instead of at the D pins (Accentor-ILV floorplan
and clocking, Release 2.1 as built). It adds 117 um of wire and removes 24 um,
all on M2 to M4 with the via landings on M1, so that the masks M1 to M4 and V1
to V3 change: 67 um in the nine new nets, 43 um in the seven existing nets
that gain a branch or are routed again, and 8 um in three tie nets. Cells,
utilisation, die and placed cell count stay those of release 2.0, as budgeted.

Release 3.0: power recovery on the release 2.1 function
-------------------------------------------------------

Release 3.0 is the release 2.1 function built afresh into release 2.0's
outline, ports and pins, with the clocks of idle memories and of idle register
groups stopped. ``REVISION`` reads 0x00000300. No port differs from release
2.1's in any cycle apart from that value, and throughput, bypass latency,
interleaver delays and error behaviour stay as they are.

Each memory port that is idle for part of the steady traffic gets a clock gate
of its own in its wrapper. The gate of a bank opens in the cycles in which its
``ce_in`` is set, and the gate of a register file's read clock in the cycles in
which its ``ren_in`` is set. Each gate's enable is the net that drives the
port's own enable, so no logic stands between the two. The write clocks stay
free, because a register file is written in every lane clock cycle. The test
enable of every gate is ``scan_en``. The memory views charge an energy on every
edge of a clock pin, whatever the enables do, so a stopped clock pin is where
those views show the saving. A compiled memory would show part of it through
its own enable.

Register groups of at least 16 bits that hold in steady traffic and already
have a load enable get a clock gate in place of their hold multiplexer. The
gate opens on the load enable, and on the reset where the group has one.

.. list-table:: Register groups behind new clock gates
   :header-rows: 1

   * - Group
     - Clock
     - Bits
     - Gate opens on
   * - ``u_config.lane_map_low``, ``lane_map_high``
     - ``cclk``
     - 32 each
     - a write to the register, or the core reset
   * - ``u_config.spacing`` and ``marker_spacing``
     - ``cclk``
     - 38
     - a write to ``SPACING``, or the core reset
   * - ``u_config.cfg_out_data``
     - ``cclk``
     - 32
     - a response header or a read value that it takes, or the core reset
   * - ``u_deskew.lane_numbers``
     - ``cclk``
     - 64
     - a lookup write, a lane's numbers taken in mode 0, or the core reset
   * - ``u_deskew.unique_bits``
     - ``cclk``
     - 24
     - the lookup's two take steps
   * - ``u_settingsN.transfer``
     - ``cclk``
     - 28 each
     - the start of a transfer
   * - ``u_settingsN`` spacing and thresholds
     - ``lclkN``
     - 27 each
     - a captured transfer, or the lane reset
   * - ``u_front_endN`` divider
     - ``lclkN``
     - 28 each
     - a pending or running division
   * - ``u_front_endN.lane_numbers``
     - ``lclkN``
     - 16 each
     - the fourth cycle of lock settling, or the lane reset

The RTL change is ``eco/power_rtl.patch``, applied after release 2.1's two
patches to a source copy of release 3.0's own. The bench change
``eco/power_bench.patch`` sets ``REVISION``'s expected value and reads the
register once in identification mode 1 in the ``table_traffic`` run.
``signoff/accentor_ilv_3.toml`` signs the release off with release 2.0's
margins, die and throughput, and with the power goal below.

Budget of release 3.0
~~~~~~~~~~~~~~~~~~~~~

Power is compared over the workload run's steady traffic, from the first
``cclk`` edge at which every lane is locked and aligned and both line words
carry data (1538.336 ns into the run, when ``line_valid`` rises) to the end of
the run at 6320.57 ns. Release 2.1 was measured in that window by its own
measurement configuration (``signoff/accentor_ilv_2_1_window.toml``), so that
its sign-off configuration and recorded figures stay as they are. The macros'
typical-only views make every figure below an estimate.

.. list-table:: Release 2.1 power by the sign-off's classes (mW)
   :header-rows: 1

   * - Class
     - Steady window
     - Whole run
   * - Clock network
     - 8.30
     - 8.31
   * - Sequential
     - 26.48
     - 25.87
   * - Combinational
     - 15.64
     - 14.10
   * - Macro (views 61.52, fixed figures 19.60)
     - 81.12
     - 81.07
   * - Internal, switching, leakage
     - 89.88, 20.49, 1.57
     - 89.05, 19.12, 1.57
   * - Total
     - 131.53
     - 129.35

In the window the banks are accessed in 52.1% of the cycles, the read ports
in 93.7% and the write ports in every lane clock cycle. Each macro clock pin
draws 3.05 mW of view power (1.345 pJ an edge at 1.134 GHz). The clock network
draws 25.4 mW in all, the clock class's 8.3 mW and 17.1 mW in the flops' own
clock pins, which the sign-off counts as sequential power.

.. list-table:: Levers of release 3.0, predicted in the window
   :header-rows: 1

   * - Lever
     - Saving (mW)
     - Share of 131.53 mW
   * - Bank clocks gated (idle in 47.9% of the cycles)
     - 5.86
     - 4.45%
   * - Read clocks gated (idle in 6.3% of the cycles)
     - 1.48
     - 1.13%
   * - Register groups of 16 bits or more in the table above
     - 0.84
     - 0.64%
   * - Total
     - 8.19
     - 6.22%

The goal is therefore a window power of at most 123.3 mW, 6.2% below release
2.1's, beyond the 5% that the release asks for. Over the whole run, where the
banks idle before alignment, the same levers give 9.86 mW (7.6% of 129.35 mW).
The groups of under 16 bits that share a gate with a larger one are not
counted.

Two levers of the first estimate are left out. The other 155 ungated groups
with a load enable would give 0.73 mW, under 10 uW a gate. Each gate adds a
branch that the tree builder balances only coarsely, on a ``cclk`` tree that
uses 67.8 ps of its 70 ps skew. One size smaller for every tree buffer that
can drive its net would give 0.68 mW, but it moves each tree's mean arrival,
which must stay within 5 ps of release 2.0's so that the port budgets of the
views stay as they are, so leaf sizes are kept for holding the mean arrivals.
Hold cells draw 0.63 mW in all and are not a lever. Cells, utilisation and the
placed cell count stay near release 2.1's: the gates add about one cell a
memory port and a group, and each gate removes a group's hold multiplexers.

Release 3.0 as built
~~~~~~~~~~~~~~~~~~~~

The register groups of the lane clocks keep their hold multiplexers. With a
clock gate in each lane front end and settings unit, the tree builder put a
level more under every lane tree, whose mean arrival then lay up to 41 ps
later than release 2.0's (Accentor-ILV floorplan and clocking, Release 3.0 as
built). The groups of ``cclk`` in the table above have their gates: the lane
maps, spacing, response word, lane numbers, lookup bits and the four settings
transfers, 334 bits behind ten gates. The lane clocks' groups were predicted at
0.32 mW of the 0.84 mW of the register lever.

The final repair of release 3.0 also recovers power on paths with setup slack
beyond its margin, by smaller or slower cells, with the margins of the release
kept at both corners. The budget did not count that lever.

Release 3.1: three mends of the release 3.0 RTL
-----------------------------------------------

Release 3.1 is release 3.0 with three faults of its RTL mended, built as a
functional ECO on the routed release 3.0 database. Ports, pins, outline,
rates, latency, interleaver delays, registers and the power goal stay as
in release 3.0, and ``REVISION`` reads 0x00000300 as there. Three behaviours
at the ports change, each as the section named gives it:

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Given in
   * - When the second re-slip request of a mode 1 attempt is sent
     - Lookup (release 1.1) and Bring-up time in mode 1
   * - Where Hunt resumes after a missed marker
     - Marker lock
   * - The locked bit of a lane in reset
     - ``STATUS`` in the Accentor-ILV interface manual, Registers

The distance to the next marker is a 25-bit register of ``cclk`` behind a
clock gate of its own, which opens only during steps 4 and 5 of an attempt,
its lookup and the quiet-row count after it, so it adds no clock power in
steady traffic. A lane's locked bit is masked in the core by the lane's
synchronised in-reset status, which reaches the core without a lane clock.

The RTL change is ``eco/fixes_rtl.patch`` and the bench change
``eco/fixes_bench.patch``, applied after release 3.0's patches to a source
copy of release 3.1's own. The ECO takes the stage of release 1.1 on the final
release 3.0 database: synthesis steered by the choices of release 3.0's, the
comparison of the two netlists, the new cells placed beside the logic they
join, the gated flops on a net of the core tree one level above its leaves,
the new flops in the core scan chains, repair, route and release 3.0's own
repair on extracted parasitics. ``signoff/accentor_ilv_3_1.toml`` signs it off
with release 3.0's goals and a frozen table against the release 3.0 layout.
