Accentor-ILV interface
======================

This manual gives what is seen at the ports and in the registers of
``accentor_ilv``, enough to verify the block from outside. The data formats and
the alignment procedure are in the Accentor-ILV specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``lclk0`` .. ``lclk3``
     - in
     - 1
     - 
     - west, band i
     - recovered clock of host lane i
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1
     - asynchronous
     - west, band i
     - reset of lane front end i, active low
   * - ``host_data0`` .. ``host_data3``
     - in
     - 100
     - ``lclk`` i
     - west, band i
     - host word, sampled on every rising edge
   * - ``ft_out``
     - out
     - 416
     - ``cclk``
     - west
     - receive-path feedthrough output
   * - ``cclk``
     - in
     - 1
     - 
     - east, mid-height
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - east, mid-height
     - core reset, active low
   * - ``ft_in``
     - in
     - 416
     - ``cclk``
     - east
     - receive-path feedthrough input
   * - ``line_data0``, ``line_data1``
     - out
     - 200
     - ``cclk``
     - east, south and north halves
     - line words of line lanes 0 and 1
   * - ``line_valid``
     - out
     - 1
     - ``cclk``
     - east
     - both line words carry data
   * - ``cfg_in_data``, ``cfg_in_valid``
     - in
     - 32, 1
     - ``cclk``
     - east, mid-height
     - request stream
   * - ``cfg_in_ready``
     - out
     - 1
     - ``cclk``
     - east, mid-height
     - request stream ready
   * - ``cfg_out_data``, ``cfg_out_valid``
     - out
     - 32, 1
     - ``cclk``
     - east, mid-height
     - response stream
   * - ``cfg_out_ready``
     - in
     - 1
     - ``cclk``
     - east, mid-height
     - response stream ready
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - north
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chain's own clock
     - north
     - scan chain inputs and outputs

Every data input is registered before any logic, and every output comes from a
register. ``cfg_in_ready``, ``cfg_out_valid`` and ``line_valid`` are also gated
by the core reset synchroniser's output, so the assertion of ``core_rst_n`` and
``scan_mode`` reach them without a register. No other path runs from an input
to an output.
``scan_mode`` and ``scan_en`` are 0 in functional operation.

Streams
-------

Both configuration streams transfer a word in every ``cclk`` cycle in which
valid and ready are both high. Valid does not depend on ready. Once valid is
high, the word is held until it is taken.

``line_valid`` is high in every cycle in which ``line_data0`` and
``line_data1`` carry line words. Once it rises it stays high until alignment is
lost or a reset begins. After an error that restarts alignment, it is low from
the second cycle after the error. There is no back-pressure on the line words.

``ft_out`` equals ``ft_in`` of two ``cclk`` cycles earlier, whatever the state
of the resets.

Configuration packets
---------------------

A request starts with a header word. Words that are not a valid header are
dropped, so after a reset in mid-packet the parser resumes at the next header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:24
     - 0xA5 in a request, 0x5A in a response
   * - 23:20
     - opcode: 1 write, 2 read
   * - 19:8
     - zero
   * - 7:0
     - register address

.. list-table::
   :header-rows: 1

   * - Packet
     - Request words
     - Response words
   * - Write
     - header, data
     - header
   * - Read
     - header
     - header, data

A word with the request code whose opcode is not 1 or 2, or whose bits 19:8
are not zero, is dropped and sets the malformed bit in ``ERRORS``. A write takes
effect in the cycle after its data word is accepted. The response header is
valid in the second cycle after the word that completes the request is
accepted, and a read's data word in the cycle after its header is taken.
``cfg_in_ready`` falls in the cycle after every accepted word and rises one
cycle later, unless the word completed a request. It then rises in the cycle
after the last response word is taken. A write is therefore a header, one idle
cycle and the data word, and only one response is outstanding.
A write to an unmapped or read-only address has no effect and is answered as
usual. A read of an unmapped address returns zero.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x41494C56
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - bit 0: interleaver bypass; bit 1: write 1 to restart alignment, reads 0;
       bit 2 (release 1.1): identification mode, 0 by UM0 bits 3:0, 1 by the
       ``UNIQUE_MARKER`` table
   * - 0x02
     - ``LANE_MAP_LO``
     - read, write
     - 0x76543210
     - bits 4k+3:4k: sub-stream (4h + s) for crossbar output k, k = 0 to 7
   * - 0x03
     - ``LANE_MAP_HI``
     - read, write
     - 0xFEDCBA98
     - the same for outputs 8 to 15
   * - 0x04
     - ``MARKER_SPACING``
     - read, write
     - 278528
     - bits 18:0: marker spacing in symbols
   * - 0x05
     - ``LOCK_THRESHOLDS``
     - read, write
     - 0x32
     - bits 3:0: matches to lock (1 to 15); bits 7:4: misses to unlock (1 to 15)
   * - 0x08
     - ``STATUS``
     - read
     - 
     - bits 3:0: lane locked, 0 while the lane is in reset whether or not its
       clock runs; bit 4: aligned; bit 5: ``line_valid`` as seen at the port;
       bits 11:8: lane in reset
   * - 0x09
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - see below
   * - 0x0A
     - ``LANE_NUMBERS_LO``
     - read
     - 
     - bits 4k+3:4k: lane number of sub-stream k (host lanes 0 and 1), received
       in mode 0, looked up in mode 1
   * - 0x0B
     - ``LANE_NUMBERS_HI``
     - read
     - 
     - the same for sub-streams 8 to 15 (host lanes 2 and 3)
   * - 0x0C
     - ``FILL``
     - read
     - 
     - bits 8h+6:8h: synchronised fill of buffer h
   * - 0x0D
     - ``LANE_ID_STATUS`` (release 1.1)
     - read
     - 0
     - bits 15:0: lookup valid, per sub-stream; bit 16: lookup busy
   * - 0x0E
     - ``REVISION`` (release 2.1)
     - read
     - 0x00000201; releases 3.0 and 3.1: 0x00000300
     - bits 15:8: major release number; bits 7:0: minor release number
       (release 3.1 reads as release 3.0); bits 31:16 read 0
   * - 0x10 + i
     - ``UNIQUE_MARKER_i`` (release 1.1), i = 0 to 15
     - read, write
     - 0
     - bits 23:0: {UM2, UM1, UM0} of the marker that lane number i carries

Bits that the table does not list read 0, and writes to them have no effect. A
value of 0 in a threshold field is taken as 1. A spacing below 1,000 symbols is
taken as 1,000. The fields read back as written, before the clamps. The lane
numbers of a host lane are meaningful only while its locked bit is set, and in
mode 1 only while the busy bit is clear and every valid bit is set. After a
lookup that was cut short they are not defined. ``LANE_NUMBERS_LO`` and
``LANE_NUMBERS_HI`` come from one lookup if ``LANE_ID_STATUS`` reads the same
with busy clear before the first read and after the second. The valid bits of
``LANE_ID_STATUS`` are defined only while the busy bit is clear, and read 0 in
mode 0. ``REVISION`` reads 0x00000201 in release 2.1 and 0x00000300 in releases
3.0 and 3.1, in both identification modes, after any reset and in any state of
alignment, and a write to it has no effect. Releases 1.0, 1.1 and 2.0 read 0
there, as at any unmapped address, so a value of 0 does not tell them apart.
Software loads the table in mode 0 and then sets ``CONTROL`` bit 2, because a
table write in mode 1 restarts alignment.

.. list-table::
   :header-rows: 1

   * - ``ERRORS`` bits
     - Error
   * - 0
     - excess skew: an alignment attempt ended on a synchronised fill above 56
       rows, an overflow or a slip error
   * - 1
     - marker line-up: a marker flag without flags on all sixteen sub-streams
   * - 2
     - marker offset: sixteen flags with unequal bit offsets
   * - 3
     - lane order: a crossbar output receives the wrong lane number
   * - 7:4
     - overflow, per host lane
   * - 11:8
     - underflow, per host lane
   * - 15:12
     - loss of lock while aligned, per host lane
   * - 19:16
     - lane reset while aligned, per host lane
   * - 20
     - malformed request header
   * - 21
     - unknown marker (release 1.1): a lookup in mode 1 found no entry, or two
       or more, equal to a sub-stream's unique bits

Settings in the lane domains
----------------------------

``MARKER_SPACING`` and ``LOCK_THRESHOLDS`` are carried to every front end by a
request and acknowledge handshake. A write to either starts a transfer of both
to all four lanes. A write that arrives while a transfer runs is sent when it
ends, so every lane ends with the last value written. Each lane out of reset
acts on a write within 64 ``cclk`` cycles of its data word, a running transfer
included. A transfer is also sent to a lane when its reset ends, and to all
lanes when the core reset ends. A transfer carries the values in the registers
when it starts: the defaults after a core reset, unless a settings write comes
before it starts. A front end whose values in force change (after the clamps of
Registers) returns to Hunt and relocks, and a write that leaves them as they
are changes nothing in the lanes. An alignment attempt holds its buffers from
its re-slip request until no transfer runs, so writes that follow each other
within about 20 ``cclk`` cycles during an attempt can end it with the excess
skew error, and it starts again once they stop.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to ``ERRORS`` in the cycle an error is set
     - the error bit is set; an error that drops ``line_valid`` sets its bit in
       the last cycle in which ``line_valid`` is high
   * - A read of ``ERRORS``, ``STATUS``, ``LANE_ID_STATUS`` or
       ``LANE_NUMBERS`` in the cycle a bit changes
     - either value; the order is free
   * - A lane-map write while aligned
     - ``line_valid`` is low from the second cycle after the data word and
       alignment restarts with the new map; no error is set
   * - A bypass write while aligned
     - the interleaver changes at one message boundary, within 8 cycles of
       the data word, counted to the line word in which the first message with
       the new setting starts; ``line_valid`` stays high
   * - A spacing or threshold write while aligned whose values in force
       change (after the clamps of Registers)
     - the lanes relock, so the loss of lock sets bits 15:12 and alignment
       restarts
   * - Two settings writes in consecutive cycles
     - the lanes end with the second value
   * - A restart bit write while aligned
     - ``line_valid`` is low from the second cycle after the data word and
       alignment restarts; no error
   * - A ``CONTROL`` write that changes bit 2 (release 1.1), in any state
     - alignment restarts in the new mode; while aligned, ``line_valid`` is
       low from the second cycle after the data word; no error is set
   * - A ``CONTROL`` write that leaves bit 2 as it is, while aligned in mode 1
     - as in mode 0: only the bypass and restart bits act
   * - A ``UNIQUE_MARKER`` write in mode 1 (release 1.1), in any state
     - the entry changes and alignment restarts; while aligned, ``line_valid``
       is low from the second cycle after the data word; a lookup that runs is
       cut short; no error is set, also while entries are equal for a time
   * - A ``UNIQUE_MARKER`` write in mode 0
     - only the entry changes
   * - A restart or lane-map write, a loss of lock or a lane reset while a
       lookup runs (release 1.1)
     - the lookup is cut short, busy and the valid bits clear, no error is set,
       and the next attempt looks up anew
   * - A loss of lock or a lane reset in mode 1 after a lookup and before
       alignment (release 1.1)
     - the attempt restarts from step 1, as at every step, without an error,
       and the next attempt looks up anew
   * - A read of ``LANE_ID_STATUS`` while a lookup runs (release 1.1)
     - bit 16 reads 1; the valid bits and ``LANE_NUMBERS`` are not defined
   * - A read of a ``UNIQUE_MARKER`` entry while a lookup runs (release 1.1)
     - the entry's value, with the usual response time; the lookup compares
       that cycle's entry again, one cycle later
   * - A ``CONTROL`` write that changes bit 2 and bit 0 while aligned
       (release 1.1)
     - the mode change acts: ``line_valid`` falls and alignment restarts; the
       bypass setting is taken as written
   * - A restart of any kind in the last cycle of a lookup (release 1.1)
     - the restart wins: the attempt restarts and no unknown-marker error is
       set
   * - ``cfg_out_ready`` low
     - the response is held; no further request is accepted after the current
       one is complete
   * - A ``REVISION`` read header waiting while a read response of another
       register is held by ``cfg_out_ready`` low (release 2.1)
     - the held response is sent unchanged; the ``REVISION`` header is taken
       once the response has gone and answered with the release's value

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``core_rst_n``
     - From the edge, ``cfg_in_ready``, ``cfg_out_valid`` and ``line_valid``
       are low. The registers return to their defaults, the interleavers and
       the read side clear, and a settings transfer to the lanes starts after
       the reset ends. Lanes whose values in force change relock. The first
       request word offered in the first cycle after the reset synchroniser
       releases is accepted.
   * - ``lane_rst_n`` i
     - Front end i loses lock and clears its write pointer, and host words are
       ignored. If aligned, the core sets the lane reset bit, not the
       loss-of-lock bit, sets ``line_valid`` low and realigns once lane i
       relocks. Other lanes keep lock and set no error.
   * - ``core_rst_n``, release 1.1 state
     - The table, ``CONTROL`` bit 2, ``LANE_ID_STATUS`` and the unknown-marker
       bit clear, so the block restarts in mode 0 with an empty table.
   * - ``lane_rst_n`` i, release 1.1 state
     - The table, the mode bit and the status stay. A running lookup is cut
       short without an error; in mode 1 the attempt after the lane relocks
       looks up anew.
   * - any reset
     - ``ft_out`` keeps following ``ft_in``.

The core reset synchroniser releases two ``cclk`` edges after ``core_rst_n``
rises. A lane reset synchroniser releases two ``lclk`` edges after its reset
rises. This release time is not visible at the ports, because the front end
hunts only after the settings transfer that follows the reset.
