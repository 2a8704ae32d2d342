Trace compressor interface
==========================

This document gives what you see at the ports and registers of the two
levels, the lane (``trace_lane``) and the top (``trace_compressor``). You can
verify either level from it without looking inside. The predictors and the
table layout are defined in the Trace compressor specification (sections
Stride predictor, Value predictor and Table entries). Everything else that a
testbench checks is given here.

Cycles are counted from edge 0, the first rising edge of ``clk`` at which
``rst_n`` is sampled high. Cycle *n* lies between edge *n* and edge *n* + 1.
A signal "in cycle *n*" is the value that is stable before edge *n* + 1 and
sampled there.

Top ports
---------

The trace ports enter on the north edge in core order, core 0 at the west
end. All other ports sit on the south edge. Input and output times are the
part of the 7.518 ns cycle taken outside the block.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 8 52

   * - port
     - dir
     - width
     - edge
     - timing
   * - ``clk``
     - in
     - 1
     - south
     - 133 MHz (7.518 ns) in functional and BIST operation, 25 MHz (40 ns)
       in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asserted asynchronously, released on a rising edge of ``clk`` like
       HRESETn, and timed as recovery and removal
   * - ``trace0_valid`` .. ``trace3_valid``
     - in
     - 1
     - north
     - sampled at every rising edge, 3.75 ns outside
   * - ``traceN_pc``, ``traceN_addr``, ``traceN_data``
     - in
     - 32 each
     - north
     - as ``traceN_valid``
   * - ``traceN_size``
     - in
     - 2
     - north
     - as ``traceN_valid``
   * - ``traceN_write``
     - in
     - 1
     - north
     - as ``traceN_valid``
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hready``
     - in
     - 1, 2, 1, 3, 14, 1
     - south
     - AHB-Lite address phase, 3.0 ns outside
   * - ``hwdata``
     - in
     - 32
     - south
     - AHB-Lite data phase, 3.0 ns outside
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - south
     - AHB-Lite data phase, 3.0 ns outside
   * - ``irq``
     - out
     - 1
     - south
     - level, 3.0 ns outside
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - both 0 in functional and BIST operation, both 1 in scan shift
   * - ``scan_in``
     - in
     - 40
     - south
     - bits 8 *N* to 8 *N* + 7 are lane *N*'s chains and bits 32 to 39 the
       top's, 10 ns outside at 25 MHz
   * - ``scan_out``
     - out
     - 40
     - south
     - as ``scan_in``, tied to 0 in the RTL because the chains are
       stitched after placement

Lane ports
----------

Edges are given in the lane's own frame. At the top, ``u_lane2`` and
``u_lane3`` are mirrored, so that every lane's east edge faces the spine.
The trace port, ``lane_enable``, ``lane_restart`` and the BIST inputs are
registered at the lane's edge. ``rec_ready`` goes to the output queue's pop
logic. The record outputs select the head slot of the output queue, an
8-way multiplexer after the slot registers and the head pointer, and
``lane_idle`` is the AND of two flags. Every other output is driven by a
flip-flop. The top's wires to a lane therefore have a full cycle less the
flip-flops' delays and at most that multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 44

   * - port
     - dir
     - width
     - edge
     - timing
   * - ``clk``, ``rst_n``
     - in
     - 1
     - east
     - as at the top
   * - ``trace_valid``, ``trace_pc``, ``trace_addr``, ``trace_data``,
       ``trace_size``, ``trace_write``
     - in
     - 1, 32, 32, 32, 2, 1
     - north, east end
     - registered, a record in cycle *n* has trace time *n*
   * - ``lane_enable``, ``lane_restart``
     - in
     - 1
     - east
     - registered with the trace port of the same cycle
   * - ``lane_idle``
     - out
     - 1
     - east
     - level
   * - ``drop_strobe``
     - out
     - 1
     - east
     - 1 in cycle *n* + 2 for a record presented in cycle *n* and dropped
   * - ``rec_valid``, ``rec_data``, ``rec_len``, ``rec_delta``
     - out
     - 1, 72, 7, 16
     - east
     - from the output queue's head register
   * - ``rec_ready``
     - in
     - 1
     - east
     - sampled with ``rec_valid`` at every rising edge
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
       ``bist_data``, ``bist_clear``
     - in
     - 1, 1, 1, 1, 8, 1, 1
     - east
     - registered, then driven to the macros' ``A_BIST_*`` pins
   * - ``bist_fail``
     - out
     - 3
     - east
     - sticky flags
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - east
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - east
     - 8 chains, ``scan_out`` tied to 0 in the RTL

The lane has the parameter ``FIFO_DEPTH`` (8 to 20, 15 in the design).

Reset
-----

While ``rst_n`` is low, ``hreadyout`` is 1, ``hresp`` is OKAY, ``irq`` is
0, every lane is disabled and no trace record is accepted. A reset clears
every register, counter, pointer and valid bit and leaves the SRAM contents
undefined. An assertion in mid-traffic abandons the transfer in progress
and every record in flight.

An AHB-Lite transfer whose address phase is in cycle 0 is served normally.
A trace record presented in cycle 0 is ignored, because every lane is
disabled. A ``CTRL`` write whose address phase is in cycle 0 enables its
lanes from cycle 2. Their start restarts take the slot of cycle 2, so the
earliest record that can be written is the one in cycle 3.

After reset a lane shows ``rec_valid`` 0, ``lane_idle`` 1, ``drop_strobe``
0 and ``bist_fail`` 0.

Trace port and acceptance
-------------------------

A lane has one FIFO write slot a cycle. The slot of cycle *n* is decided
from the trace port, ``lane_enable`` and ``lane_restart`` as presented in
cycle *n*, and its entry is written in cycle *n* + 1. A record entry has
the record's trace time *n* as its reference time. A marker entry written
on its own has the trace time of the cycle in which it is written,
*n* + 1, as its reference time, and a restart entry carries that time. The
gap of an entry is its reference time minus that of the lane's previous
entry, so a record written in the slot after a marker has gap 0.

A record is offered when ``trace_valid`` is 1, ``trace_size`` is not 3 and
``lane_enable`` is 1 in the same cycle. A record with size 3, or one
presented while ``lane_enable`` is 0, is ignored and not counted. An
offered record is written when all of the following hold, and is dropped
otherwise:

- The FIFO has a free slot.
- No start restart is pending.
- The pending drop count is at most 255.
- The gap is at most 65,535.

A dropped record adds one to the pending drop count and sets
``drop_strobe`` for one cycle. The next entry written carries the whole
count and clears it.

Markers
~~~~~~~

A long marker is due while the pending drop count exceeds 255, or while
the lane is enabled and a marker written in the current slot would have a
gap of 65,535 or more. Because a marker written on its own carries the time
of the cycle after its slot, a long marker for the gap is due from the slot
of cycle *r* + 65,534 on, where *r* is the reference time of the lane's
previous entry. A restart is pending as described under Restart below. A
due marker is written in the first slot that has a free FIFO slot and no
record written.

While a long marker is due for the gap, a record can be written only in
the slot of cycle *r* + 65,534, the first in which the marker is due, or
when it carries a pending resync restart (see below). A record written in
that slot has gap 65,534. It ends the gap, and no long marker follows. If
no record is written there, the marker is written in that slot when the
FIFO has a free slot. Otherwise it takes the first free FIFO slot after it,
and every record offered until then, including one in that slot, is
dropped and counted in the marker. With no records at all, an enabled lane
therefore writes one long marker every 65,535 cycles.

The table gives the entries written for a record offered in cycle *r* +
*d*, the first record offered after *r*, with a free FIFO and no drops
pending.

.. list-table::
   :header-rows: 1

   * - *d*
     - long marker (time, gap)
     - record (time, gap)
   * - 65,534
     - none
     - *r* + 65,534, 65,534
   * - 65,535
     - *r* + 65,535, 65,535
     - *r* + 65,535, 0
   * - 65,536
     - *r* + 65,535, 65,535
     - *r* + 65,536, 1

A resync restart never costs a record. A record that is written while a
resync restart is pending carries the restart, and the restart is no
longer pending. The lane then sends the restart marker immediately ahead
of that record's data record. The marker has the record's trace time and
the record's drop count, and the data record has gap 0. A pending restart
absorbs a long marker that is due at the same time, since the restart
marker carries the drop count and an absolute time. While more than 255
drops are pending no record can be written, so the restart entry is then
written on its own.

Drop counts and gaps in markers are 40 bits wide. A stall of 2^40 cycles
(about 2.3 hours) is outside the design's range.

Restart
~~~~~~~

A start restart begins in the cycle in which ``lane_enable`` is 1 after
being 0. Offered records are dropped until its restart entry is written,
and are counted in it. When the FIFO has room, the entry is written in that
same cycle, so a record presented in the cycle of the rising enable is
dropped and counted.

A resync restart begins in a cycle in which ``lane_restart`` and
``lane_enable`` are both 1. Records are written as usual. The first record
written from that cycle on carries the restart, and the records before it
belong to the old tables. If no record is written, the restart entry takes
the first slot that has a free FIFO slot. ``lane_restart`` is ignored while
``lane_enable`` is 0.

A restart that begins while another is pending merges with it into one
entry. If either is a start restart, records are refused until that entry
is written, since a lane that has just been enabled has no tables that a
decoder could follow.

Whether a record carries it or it is written as its own entry, the restart
clears both valid-bit arrays before the next record reads them, so every
later record is coded against empty tables and every earlier one against
the tables it found.

When ``lane_enable`` falls, later records are ignored, and the accepted
entries drain to the top with the tables they were coded against. A start
or resync restart that is pending at the fall, and a long marker that is
due for drops, stay pending and are written in the first free FIFO slot. A
drop count of 255 or less that is pending with no marker due stays pending
and goes out with the next restart entry. While ``lane_enable`` is 0 no
long marker becomes due for a gap.

Idle and latency
~~~~~~~~~~~~~~~~

``lane_idle`` is 1 while the FIFO, the predictor and the output queue are
empty and no restart or long marker is pending.

The lane registers its inputs first, so ``lane_idle`` falls in the cycle
after a record is presented with ``lane_enable`` at 1, or after
``lane_enable`` rises: from cycle *n* + 1 for a record presented in cycle
*n*, and from cycle *d* + 2 for a ``CTRL`` write whose data phase is cycle
*d*. ``STATUS[3:0]`` shows it one cycle later still.

A record presented in cycle *n* is sampled at edge *n* + 1. Without
contention, the top writes the buffer word that holds its last bit at edge
*n* + 13 or earlier, 12 cycles after sampling. The lane's share is 6 cycles
to ``rec_valid``, and one more when the record waits for the predictor's
two-cycle phase. What counts as contention, and the figures for a record
behind a marker of its own lane, are given in the Trace compressor
specification, section Latency.

Lane outputs
------------

Each entry gives one or two lane outputs, in this order:

.. list-table::
   :header-rows: 1

   * - entry
     - outputs
   * - record with drop count 0
     - data record
   * - record with drop count *k* > 0
     - drop marker with count *k*, data record
   * - restart with drop count 0
     - restart marker
   * - restart with drop count *k* > 0
     - long marker with drop count *k* and gap 0, restart marker
   * - long marker
     - long marker with its drop count and gap

An output is transferred at each rising edge at which ``rec_valid`` and
``rec_ready`` are both 1. While ``rec_valid`` is 1 and ``rec_ready`` is 0,
``rec_data``, ``rec_len`` and ``rec_delta`` hold their values. ``rec_valid``
does not wait for ``rec_ready``, and the lane can transfer one output every
cycle. Bits of ``rec_data`` at and above ``rec_len`` are 0. The lane's
outputs keep the order of its entries. The outputs of one entry need not
come on consecutive cycles.

``rec_delta`` is the gap of a data record, 0 for a drop or restart marker,
and bits 15:0 of the gap for a long marker.

While ``rec_ready`` stays 0, the output queue fills and the predictor stops
issuing accesses between them, never in the middle of one. The FIFO then
fills and records are dropped with markers as above.

Stream format
-------------

Bit order
~~~~~~~~~

A code written as ``'110'`` puts 1 first, then 1, then 0. A number field
is written least significant bit first. ``rec_data`` bit 0 is the first bit
of a lane output, and the stream's bit *k* is bit *k* mod 64 of buffer word
*k* div 64.

Items
~~~~~

The stream is a sequence of items with no gaps between them. An item is a
tag followed by one lane output.

.. list-table:: Tag
   :header-rows: 1

   * - field
     - bits
     - content
   * - core
     - 2
     - lane number
   * - delta
     - 1, 6, 11 or 19
     - ``'0'`` for 2, ``'10'`` and 4 bits below 16, ``'110'`` and 8 bits
       below 256, ``'111'`` and 16 bits otherwise, the shortest that fits

.. list-table:: Data record, 5 to 72 bits
   :header-rows: 1

   * - field
     - bits
     - content
   * - size
     - 2
     - ``trace_size`` (0, 1 or 2)
   * - write
     - 1
     - ``trace_write``
   * - address
     - 1, 2 or 34
     - ``'0'`` stride 0 hit, ``'10'`` stride 1 hit, ``'11'`` and the
       32-bit address
   * - value
     - 1, 2, 3 or 35
     - ``'0'`` last value, ``'10'`` candidate 0, ``'110'`` candidate 1,
       ``'111'`` and the 32-bit value

Where several predictors hit, the shortest code is used. A miss that the
tables would have coded as a hit never occurs, and a decoder can treat one
as corruption.

A marker starts with size 3 and a 2-bit type in place of the write bit and
the first code bit. The type and the core ID (the tag's core field) are
number fields.

.. list-table:: Markers
   :header-rows: 1

   * - type
     - marker
     - payload
     - bits
     - tag delta
   * - 0
     - drop
     - 8-bit drop count (1 to 255)
     - 12
     - 0
   * - 1
     - restart
     - 40-bit trace time
     - 44
     - 0
   * - 2
     - long
     - 40-bit drop count, then gap bits 39:16 (24 bits)
     - 68
     - gap bits 15:0

Type 3 is never sent. An item is 8 to 93 bits long.

Decoding
~~~~~~~~

A decoder keeps a trace time and a copy of the tables for each lane. A
restart marker sets the time and resets the lane's tables to zeros. A data
record or a long marker adds its gap (the tag's delta, plus the long
marker's upper gap bits). A drop marker adds nothing. After this update the
time of a data record is the cycle in which it was presented, so you look
up its PC in the core's program trace by that time. The PC hash then gives
the table index, and the tables give every field that hit.

A data record has a gap of at least 1, unless it directly follows a restart
marker or long marker of its lane, in which case the gap can be 0. A long
marker with gap 0 has a drop count above 0 and is followed, in that lane,
by its restart marker. Restart times of one lane never fall, and two
restart markers in a row can carry the same time. This holds until the
40-bit trace time wraps after about 2.3 hours. Items of different lanes appear in the
stream in no fixed order, and a decoder must rely only on the order within
each lane.

Segments and SYNC
~~~~~~~~~~~~~~~~~

The stream is divided into segments of 128 words. For each segment the top
records the offset, from the segment's start, of the first item that starts
in it. Because an item is at most 93 bits long, the offset is below 93 and
fits the 8 bits of ``SYNC``.

``SYNC``, and ``RD_PTR[23:16]`` in the same read, give the offset of the
decode segment. This is the first segment whose start word *S* is at or
after ``RD_PTR``, so *S* = (``RD_PTR[10:0]`` + 127) & ~127 modulo 2,048. When
``RD_PTR`` is a segment start, *S* is ``RD_PTR`` itself. The offset is
valid once ``WR_PTR - S`` modulo 2,048 is 2 or more. Before that, the first
item of the decode segment may not have reached the top, and the value may
still belong to the segment 16 before it.

In wrap mode the top pulses ``lane_restart`` to all four lanes for one
cycle, in the cycle after the merge takes the first item that starts in a
new segment. Each enabled lane then writes a resync restart, so that a
decoder that starts in any segment finds a restart marker of every enabled
lane soon after. Records of a lane ahead of its first restart marker in
your window give only their missed fields. Queue mode sends no such pulse.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

The slave has a 16 KB window (``haddr[13:0]``). It takes a transfer in a
cycle in which ``hsel`` and ``hready`` are 1 and ``htrans`` is NONSEQ or
SEQ. IDLE and BUSY get a zero-wait OKAY and do nothing. A burst is served
as a run of single transfers. ``haddr[1:0]`` is ignored, so every access
reads or writes a whole 32-bit register or a whole 32-bit half of a buffer
word.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - register read, any ``hsize``
     - OKAY, no wait state, the whole 32-bit word on ``hrdata``
   * - register write, ``hsize`` 2
     - OKAY, no wait state
   * - register write, other ``hsize``
     - ERROR, register unchanged
   * - buffer read, any ``hsize``
     - OKAY after 2 wait states, and up to 2 more while the packer holds
       the SRAM, the whole 32-bit half on ``hrdata``
   * - buffer write
     - ERROR
   * - buffer read while BIST owns the macros
     - ERROR
   * - read of an unused offset
     - OKAY, no wait state, 0
   * - write of an unused offset, any ``hsize``
     - OKAY, no wait state, ignored
   * - 32-bit write of a read-only register
     - OKAY, no wait state, ignored

An ERROR response takes two cycles. In the first, ``hreadyout`` is 0 and
``hresp`` is ERROR. In the second, ``hreadyout`` is 1 and ``hresp`` is
still ERROR. It begins in the first cycle of the data phase.

A register write takes effect at the edge that ends its data phase. A
register read returns the register's value in the cycle of its data phase,
so a read of the same register in the next transfer returns the new value.
``STATUS[3:0]`` is the one exception: it shows ``lane_idle`` one cycle
late. A
``CTRL`` write whose data phase is in cycle *d* reaches the lanes in cycle
*d* + 1, so the record presented in cycle *d* + 1 is the first to see the
new ``lane_enable``.

Buffer reads
~~~~~~~~~~~~

Word *w* of the buffer (0 to 1,023, the pointer modulo 1,024) is read at
offset 8 *w* for bits 31:0 and 8 *w* + 4 for bits 63:32. Each half is a
separate transfer. When the packer is writing the SRAM that holds the word,
the read waits one cycle, and the packer then yields that SRAM for one
cycle, so a buffer read never waits more than 4 cycles in all. The word is
read as it stands in that cycle, including the packer's writes up to then.

Registers
~~~~~~~~~

Bits that the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 36 22

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x0000 to 0x1FFF
     - buffer
     - read
     - word *w* at 8 *w* and 8 *w* + 4
     - undefined
   * - 0x2000
     - ``CTRL``
     - read, write
     - [3:0] lane enable, [4] flush, [5] wrap
     - 0x0000_0000
   * - 0x2004
     - ``STATUS``
     - read
     - [3:0] ``lane_idle`` of the cycle before, [4] packer empty, [5]
       buffer full, [6] BIST owns the macros, [10:7] ``lane_enable`` as
       driven
     - 0x0000_001F
   * - 0x2008
     - ``WR_PTR``
     - read
     - [10:0] word pointer, [21:16] bits of that word in the buffer
     - 0x0000_0000
   * - 0x200C
     - ``RD_PTR``
     - read, write
     - [10:0] word pointer, [23:16] ``SYNC`` of the decode segment (read
       only, a write changes only [10:0])
     - 0x0000_0000
   * - 0x2010
     - ``SYNC``
     - read
     - [7:0] first item offset in the decode segment, as in
       ``RD_PTR[23:16]``
     - 0x0000_0000
   * - 0x2014
     - ``THRESHOLD``
     - read, write
     - [10:0] fill level for the threshold interrupt, 0 disables it
     - 0x0000_0000
   * - 0x2018
     - ``IRQ_ENABLE``
     - read, write
     - [0] threshold, [1] BIST done, [2] drop
     - 0x0000_0000
   * - 0x201C
     - ``IRQ_STATUS``
     - read, write 1 to clear bits 1 and 2
     - [0] fill level at or above a non-zero ``THRESHOLD``, [1] BIST done,
       [2] drop
     - 0x0000_0000
   * - 0x2020
     - ``BIST_CTRL``
     - write, reads 0
     - [0] start
     - 0x0000_0000
   * - 0x2024
     - ``BIST_STATUS``
     - read
     - [15:0] fail flags, [16] done, [17] refused, [18] running
     - 0x0000_0000
   * - 0x2028
     - ``BIST_CYCLES``
     - read
     - [15:0] cycles from start to done: counts from 0 at the start while
       BIST owns the macros
     - 0x0000_0000
   * - 0x2030 to 0x203C
     - ``DROP0`` to ``DROP3``
     - read, any 32-bit write clears
     - [31:0] records dropped by lane *N* and outputs of lane *N* discarded
       by the flush
     - 0x0000_0000

The fill level is ``WR_PTR - RD_PTR`` modulo 2,048, in whole words.
``STATUS.buffer full`` is 1 while the fill level is 1,024. ``STATUS.packer
empty`` is 1 when every bit that the merge has taken is in the buffer SRAMs
and the merge holds no output.

Fail flag 3 *N* + *k* is lane *N*'s macro *k* (0 stride, 1 value history,
2 difference), and flags 12 to 15 are buffer SRAMs 0 to 3.

``DROPn`` adds one for each ``drop_strobe`` pulse of lane *N* and one for
each output of lane *N* that the flush discards, whether a data record or a
marker. A pulse in cycle *m*, or a discard in cycle *m*, reaches the counter
at edge *m* + 2, and a pulse and a discard that reach it at the same edge
add two. The counters wrap from 0xFFFF_FFFF to 0.

Interrupts
~~~~~~~~~~

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is decoded
from the two registers without a register of its own, so it changes in the
same cycle as the bits that it follows.

.. list-table:: ``IRQ_STATUS``
   :header-rows: 1
   :widths: 8 46 46

   * - bit
     - set at
     - cleared at
   * - 0
     - each edge that ends a cycle in which the fill level is at or above a
       non-zero ``THRESHOLD``
     - each edge that ends a cycle in which it is not. A write leaves the
       bit alone.
   * - 1
     - the edge at which BIST ends, together with ``BIST_STATUS.done``
     - the edge that ends the data phase of a 32-bit write with bit 1 at 1
   * - 2
     - the edge at which a ``drop_strobe`` pulse or a flush discard of any
       lane adds to its ``DROPn``, edge *m* + 2 for a pulse or a discard in
       cycle *m*
     - the edge that ends the data phase of a 32-bit write with bit 2 at 1

When a setting event and a clearing write meet at one edge, bit 1 or 2
stays 1, because the event wins over the clear. A write with bit 1 or 2 at
0 leaves that bit as it is. Bit 2 is set at the same edge as the counter,
so a ``DROPn`` read after you find the bit at 1 already holds the event
that set it. A write to ``DROPn`` clears the counter and leaves
``IRQ_STATUS[2]`` as it is. A reset clears both registers.

A read of ``IRQ_STATUS`` or ``IRQ_ENABLE`` returns that register's bit 2
on ``hrdata[2]``. The drop bits add nothing to the read data of any other
register or of a buffer read, so those reads return on ``hrdata[2]`` what
they return in release 1.1.

Bit 2 of both registers was added in release 1.2 as a metal-only ECO on
the spare cells of release 1.1. From release 1.3 on it is part of the RTL,
and both bits are scan flip-flops in the top's chains, with the behaviour
at the ports described above. In releases 1.0 and 1.1 it reads 0 and a
write to it is ignored, so you can tell whether a block has the drop
interrupt by writing ``IRQ_ENABLE`` with bit 2 at 1 and reading it back.

Trace buffer
------------

Queue mode
~~~~~~~~~~

With ``CTRL.wrap`` at 0 the buffer is a queue of 1,024 words. ``WR_PTR``
gives the next word to fill and the bits of it already in the buffer. To
drain it, read the words from ``RD_PTR`` up to ``WR_PTR``, then write
``RD_PTR`` past the words you have read. The packer writes word *w* only
while ``w - RD_PTR`` modulo 2,048 is below 1,024. A full buffer stops the
packer, the lanes' FIFOs fill behind it, and the lanes drop records with
markers. Tracing resumes as soon as you advance ``RD_PTR``.

Write ``RD_PTR`` only with a value from ``WR_PTR - 1,024`` to ``WR_PTR``
(modulo 2,048). Any other value gives a fill level of 1,024 or more, and the
packer stops until you write a valid one.

Wrap mode
~~~~~~~~~

With ``CTRL.wrap`` at 1 the buffer never stops the packer. When the packer
must write word *w* and ``w - RD_PTR`` is 1,024, ``RD_PTR`` moves to the
start of its next segment, so the buffer keeps the newest seven to eight
segments. A pointer moved in this way is always a segment start.

To decode the window, follow these steps:

1. Read ``RD_PTR`` once. Bits [10:0] give the pointer and bits [23:16] the
   ``SYNC`` offset of the decode segment, both from the same cycle.
2. Start at bit ``SYNC`` of word *S* = (``RD_PTR[10:0]`` + 127) & ~127
   modulo 2,048, the start of the decode segment, and parse items up to
   ``WR_PTR``.
3. Read ``RD_PTR`` again and discard what it has passed, since the packer
   can overwrite the oldest words while tracing goes on.

Take the offset from the ``RD_PTR`` read rather than from a separate read
of ``SYNC``, because the packer can move ``RD_PTR`` between two reads. For
a window that no longer changes, clear the lane enables first and wait
until ``STATUS`` shows every lane idle and the packer empty, then read
``RD_PTR``.

A software write may leave ``RD_PTR`` inside a segment. The packer may
already have overwritten the earlier words of that segment, so decoding
starts at the next segment start, and the words from ``RD_PTR`` to *S* are
skipped.

A change of ``CTRL.wrap`` takes effect at the packer's next word write. If
you clear it while the fill level is 1,024, the packer stops as in queue
mode.

Flush
~~~~~

While ``CTRL.flush`` is 1, the merge discards each output of a lane whose
``lane_enable`` is 0 in the cycle in which the merge takes it. Each
discarded output, data record or marker, adds one to that lane's ``DROPn``.
A discarded drop or long marker adds one on top of the drops that it
carries, which were counted when they happened, so after a flush ``DROPn``
no longer equals the drops in the lane's markers. Outputs of enabled lanes
wait for buffer room as usual. A lane's ``lane_enable`` cannot rise while
the flush is set.

Use the flush to empty disabled lanes when the buffer is full, for example
before a BIST start. The flush does not empty the packer: in queue mode its
last bits wait for buffer room, so read the words up to ``WR_PTR`` and
write ``RD_PTR`` past them until a ``STATUS`` read made before your
``WR_PTR`` read shows the packer empty.

Lane enable and memory BIST
---------------------------

``lane_enable`` of lane *N* follows ``CTRL[N]`` with two holds. It stays 0
while BIST owns the macros, and it cannot rise while ``CTRL.flush`` is 1.
An enable written meanwhile takes effect, with its start restart, in the
cycle after the first one in which BIST no longer owns the macros, or in
the cycle after the data phase of the write that clears the flush.

A write of 1 to ``BIST_CTRL[0]`` starts the march when, in the cycle of
its data phase, every lane's ``lane_enable`` is 0, every lane's
``lane_idle`` is 1 in that cycle and in the cycle before, the packer is
empty, no buffer read is in progress and BIST does not already own the
macros. An accepted start clears ``done``, ``refused`` and the fail flags,
and sets ``running``. Otherwise the start is refused, ``refused`` is set
and nothing else changes. A lane that sampled a record or its rising
enable at the edge before the start's data phase has ``lane_idle`` at 0 in
that cycle, so a start right behind the write that disables it, or behind a
one-cycle enable, is refused, and every entry that a lane has sampled
reaches the buffer before an accepted start. Because you can only start
after the lanes are idle, clear the lane enables first and poll ``STATUS``
for ``lane_idle`` and packer empty before you write the start; since
``STATUS[3:0]`` shows ``lane_idle`` one cycle late, a start may still be
refused after such a read, and you then poll again.

BIST owns the macros from the edge that ends the start's data phase until
two cycles after ``A_BIST_EN`` falls at the macros. ``STATUS[6]`` and
``BIST_STATUS.running`` are 1 for exactly that time. ``done`` and
``IRQ_STATUS[1]`` are set at its end, and ``BIST_CYCLES`` holds the number
of cycles it lasted, which is below 6,000. A buffer read whose address
phase is in or after the cycle of the start's data phase gets ERROR until
the end. Register accesses are served as usual.

The march overwrites every buffer word and leaves every lane's tables
undefined until its next restart. ``WR_PTR`` and ``RD_PTR`` keep their
values. After BIST, write ``RD_PTR`` with ``WR_PTR[10:0]`` and start
decoding at bit ``WR_PTR[21:16]`` of that word, where the next item begins.

Lane BIST port
~~~~~~~~~~~~~~

At a lane, the BIST inputs pass one register and then drive the three
macros' ``A_BIST_*`` pins, so a command presented in cycle *k* is performed
at edge *k* + 2. ``bist_en`` drives ``A_BIST_EN``. ``bist_men``,
``bist_wen``, ``bist_ren`` and ``bist_addr`` drive their pins on all three
macros, and ``A_BIST_BM`` is all ones. ``bist_data`` is the logical march
value, and the macros see the checkerboard

``pattern(data, addr)[i] = data ^ addr[0] ^ i[0]`` for bit *i* of the word.

A read's data out is compared with the pattern of the value that the read
command carried. A mismatch of a read presented in cycle *k* sets its flag
by cycle *k* + 4. ``bist_fail[0]`` is the stride table, ``[1]`` the value
history table and ``[2]`` the difference table. ``bist_clear`` in cycle
*k* clears all three flags by cycle *k* + 2.

Keep ``bist_men`` at 0 in the cycle in which ``bist_en`` changes and in
the cycles just before and after it, since the macros then meet the
datasheet's guard rule one register later. Raise ``bist_en`` only while
``lane_enable`` is 0 and ``lane_idle`` is 1. The lane drives the functional pins of its macros
with no test logic and issues no functional access while idle.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - AHB-Lite buffer read and a packer write on the same SRAM
     - The read waits one cycle, the packer then yields that SRAM for one
       cycle, and the read completes with at most 4 wait states.
   * - Two packer writes in one cycle
     - They always go to different SRAMs, because words are interleaved by
       address modulo 4.
   * - Outputs of several lanes in one cycle
     - The merge takes up to one output from each lane, up to four a
       cycle, in round-robin order. The order between lanes is free. Each
       lane's own order is kept.
   * - Back-to-back accesses with equal table indices
     - Each access sees the updates of every earlier access, through the
       bypass registers. The stream is the one that coding the records one
       at a time would give. The same holds for equal difference-table
       indices from different PCs.
   * - A record and a marker in one slot
     - The lane writes one entry a slot. A new marker waits for a slot with
       no record, and a marker that has waited takes the slot first.
   * - A drop while a marker is pending
     - The dropped record is counted in that marker, even when it is
       dropped in the marker's own slot.
   * - A record 65,534 cycles after the previous entry
     - The record is written in the first slot in which the long marker is
       due, and no long marker follows.
   * - A record 65,535 cycles after the previous entry
     - The long marker takes the slot before it, and the record follows
       with gap 0.
   * - A restart while a long marker is due
     - The restart entry absorbs the long marker.
   * - A restart while another restart is pending
     - One restart entry is written. If either was a start restart,
       records are refused until it is written.
   * - ``lane_restart`` while the lane is disabled
     - Ignored.
   * - A record in the cycle in which ``lane_enable`` rises
     - Dropped and counted in the start restart entry, which is written in
       that slot when the FIFO has room.
   * - ``lane_enable`` falls while the lane drains
     - Accepted entries drain with their own tables, and pending markers
       are still written. A pending drop count with no marker goes out with
       the next restart entry.
   * - ``lane_enable`` rises while the lane still drains
     - The start restart entry is written behind the older entries, which
       keep their tables. Records are refused until it is written.
   * - ``CTRL`` enable written while BIST owns the macros or the flush is set
     - ``CTRL`` takes the value at once, and ``lane_enable`` rises in the
       cycle after BIST ends or the flush is cleared.
   * - BIST start while a lane is enabled or busy, the packer holds data,
       or BIST already runs
     - Refused. ``refused`` is set and the running march, if any, goes on.
   * - Buffer read and a BIST start
     - A read that follows the start gets ERROR. Data phases never overlap
       on AHB-Lite, so no read is in progress when a start is written.
   * - Buffer read of the word being filled
     - The bits below ``WR_PTR[21:16]`` are valid and the rest undefined.
   * - Buffer full in queue mode
     - The packer stops, and the merge takes nothing once the staging
       register is full. Lanes drop with markers until ``RD_PTR`` advances.
   * - Buffer full in wrap mode
     - ``RD_PTR`` moves to the next segment at the next word write, and
       ``STATUS.buffer full`` is 1 only until then.
   * - Wrap mode moves ``RD_PTR`` in the cycle of a software write of
       ``RD_PTR``
     - The software write is lost. A write in any other cycle takes effect,
       and the later of two changes wins.
   * - Flush set while a lane is enabled
     - That lane's outputs wait for buffer room. Only lanes whose
       ``lane_enable`` is 0 are discarded.
   * - ``lane_enable`` falls while the flush is set
     - The lane's outputs are discarded from the cycle in which its
       ``lane_enable`` is 0.
   * - ``DROPn`` write and a drop or discard in the same cycle
     - The counter is cleared and then counts the drops and discards that
       reach it at the edge that ends the write's data phase.
   * - ``IRQ_STATUS[1]`` cleared in the cycle in which BIST finishes
     - The bit is set. The new completion wins over the clear.
   * - ``IRQ_STATUS[2]`` cleared at the edge at which a drop or discard
       reaches a ``DROPn``
     - The bit is set. The new event wins over the clear.
   * - ``IRQ_STATUS`` write with bit 1 or bit 2 at 0
     - That bit keeps its value.
   * - ``DROPn`` write while ``IRQ_STATUS[2]`` is 1
     - The counter is cleared, and ``IRQ_STATUS[2]`` stays 1.
   * - ``THRESHOLD`` write while the fill level changes
     - ``IRQ_STATUS[0]`` compares the fill level with ``THRESHOLD`` one
       cycle late, so it follows the new threshold from the second cycle
       after the write's data phase, in time for a read in the next
       transfer.
   * - AHB-Lite transfer in the first cycle after reset
     - Served normally.
   * - Trace record in the first cycle after reset
     - Ignored, because every lane is disabled.

Scan
----

Each lane has 8 chains and the top 8 of its own. No chain holds more than
500 flip-flops. ``scan_en`` 1 selects shift, and ``test_mode`` 1 makes
every clock gate transparent. Both are 0 in functional and BIST operation.
