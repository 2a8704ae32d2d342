Trace compressor specification
==============================

The trace compressor takes one retired load or store a cycle from each of
four cores, predicts its address and data value from tables held in SRAM,
and writes a prefix-coded record of what the predictors missed into an 8 KB
trace buffer. Software reads the buffer over AHB-Lite. The design is built
in IHP SG13G2 for 133 MHz at the slow corner (1.08 V, 125 C).

There are two levels. The lane (``trace_lane``) is a hardened partition
with three 256x64 single-port SRAMs and is placed four times, as
``u_lane0`` to ``u_lane3``. The top (``trace_compressor``) holds the four
lanes, the merge and packer, the trace buffer with its four SRAMs, the
AHB-Lite slave and the memory BIST controller. Every macro is
``RM_IHPSG13_1P_256x64_c2_bm_bist`` from the IHP SG13G2 kit, reached
through the wrapper ``sram_256x64``.

The predictors follow the stride and differential finite-context method
(DFCM) predictors described in *Data Transformation in a Three Dimensional
Integrated Circuit Implementation*, Chapter III, Section F.6 (items b and
d), with the data-address stride table of Section H.4.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``. It runs at 133 MHz (7.518 ns) in functional
and BIST operation and at 25 MHz (40 ns) in scan shift. The AHB-Lite fabric
uses the same clock, so the design has no clock-domain crossing. Each
SRAM's ``A_CLK`` and ``A_BIST_CLK`` are sinks of the same tree.

``rst_n`` is asserted asynchronously and released synchronously to
``clk``, like HRESETn. The design uses it without a synchronizer and times
its release as recovery and removal. The lanes take ``rst_n`` from the top.

A reset clears every control register, counter, pointer and valid bit,
leaves every lane disabled and the BIST controller idle, and leaves SRAM
contents undefined. While ``rst_n`` is low, ``hreadyout`` is 1, ``hresp``
is OKAY and no trace record is accepted.

Cycles are numbered from the first rising edge of ``clk`` at which
``rst_n`` is sampled high (edge 0). Cycle *n* lies between edge *n* and
edge *n* + 1. An AHB-Lite transfer whose address phase is in cycle 0 is
served normally. A trace record presented in cycle 0 is ignored, because
every lane is disabled after reset.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clk period
     - held by case analysis
     - what runs
   * - ``func``
     - 7.518 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - tracing and AHB-Lite access
   * - ``bist``
     - 7.518 ns
     - ``scan_en`` 0, ``test_mode`` 0, the macros' ``A_BIST_EN`` 1
     - the march on all 16 macros
   * - ``shift``
     - 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - scan shift through 40 chains

Lane
----

Trace port and input
~~~~~~~~~~~~~~~~~~~~

Every trace port signal, ``lane_enable`` and ``lane_restart`` is
registered at the lane's edge. A record presented in cycle *n* has the
trace time *n*. A lane keeps its own 40-bit trace time counter, which
every lane and the top count alike from the same reset.

A record is offered when ``trace_valid`` is 1, ``trace_size`` is not 3 and
the lane's registered enable is 1. A record with size 3 is ignored, since
cores never present it, and so is a record presented while the lane is
disabled. Neither is counted. An offered record is accepted, or dropped
and counted, by the rules below.

The PC is used only to index the tables, so the FIFO stores the 8-bit
index in its place:

``index = pc[9:2] ^ pc[17:10] ^ pc[25:18] ^ {2'b00, pc[31:26]}``

Input FIFO
~~~~~~~~~~

The FIFO depth is the parameter ``FIFO_DEPTH`` of ``trace_lane`` (8 to 20,
set to 15). Depth 15 is the deepest whose registers fit the lane's eight scan
chains of at most 500 flip-flops, since the restart bit of each entry and
the time of the entries leaving the FIFO added 57 registers to the depth of
16 first chosen. An entry is 100 bits wide and is either a record entry or a
marker entry. Entries are clock-gated on write.

.. list-table:: Record entry
   :header-rows: 1

   * - field
     - bits
     - content
   * - index
     - 8
     - PC hash
   * - address
     - 32
     - ``trace_addr``
   * - data
     - 32
     - ``trace_data``
   * - size
     - 2
     - ``trace_size`` (0, 1 or 2)
   * - write
     - 1
     - ``trace_write``
   * - drops
     - 8
     - records dropped since the previous entry (1 to 255, or 0)
   * - gap
     - 16
     - cycles since the previous entry's reference cycle
   * - restart
     - 1
     - a resync restart comes ahead of this record

A marker entry has size 3. Its write bit gives the kind (0 restart, 1
long). It carries a 40-bit drop count and a 40-bit time field. For a
restart the time field is the trace time of the restart. For a long marker
it is the gap since the previous entry's reference cycle.

The lane writes at most one entry a cycle. The reference cycle of an entry
is the cycle whose trace time it carries (a record), or the cycle in which
it is written (a marker). The gap of an entry is its reference cycle minus
the previous entry's. A restart entry resets the count, so the next
entry's gap counts from the restart's time.

An offered record is written as a record entry when the FIFO has a free
slot, no start restart is pending, the pending drop count is at most 255
and the gap is at most 65,535. Otherwise it is dropped. The pending drop
count then rises by one and ``drop_strobe`` is 1 for one cycle. A resync
restart never refuses a record. A record written while a resync restart is
pending carries the restart in its restart bit, and the restart is no
longer pending.

A long marker becomes pending when the pending drop count exceeds 255, or,
while the lane is enabled, 65,535 cycles after the previous entry's
reference cycle, so that a marker written then has gap 65,535. A marker
entry (long or restart) is written in the first cycle with a free slot in
which no record is accepted. A record can still be accepted in the cycle in
which the long marker for the gap becomes pending, because that record was
presented one cycle earlier, 65,534 cycles after the reference cycle. It is
written with gap 65,534, it ends the gap, and no long marker follows. A
record presented one cycle later finds the long marker written ahead of it
and has gap 0. A long marker that has already waited one cycle takes the
next free slot, and a record offered in that cycle is dropped and counted
in the marker. A written marker carries the whole pending drop count and
clears it.

Under a load of one record every two cycles no record is therefore lost to
a marker, and bursts of records on consecutive cycles lose none while the
FIFO has a free slot. The gap limit also produces one long marker every
65,535 idle cycles, so that every gap is known.

Restart and table validity
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps two arrays of 256 valid bits, one for the entries indexed
by the PC hash (a stride table entry and the value history entry of the
same index are always written together) and one for the difference table.
An invalid entry reads as all zeros. A restart clears both arrays in one
cycle, so a lane needs no table clear and never stops its schedule.

A restart begins in two ways:

- A start restart, when the registered ``lane_enable`` rises. Records are
  not accepted until its restart entry is written, and records offered
  meanwhile are dropped and counted in that entry.
- A resync restart, when the registered ``lane_restart`` is 1 while the
  lane is enabled. Records are accepted as usual. The first record written
  while it is pending carries it, and is the first record coded against
  empty tables. When no record is written, the restart is written as a
  restart entry in the first cycle with a free slot, and earlier records
  belong to the old tables.

``lane_restart`` is ignored while the lane is disabled. A second restart
that begins before the first one's entry is written merges with it, and
records stay refused if either was a start restart. A restart entry
carries the trace time of the cycle in which it is written, and that cycle
is its reference cycle. A restart that a record carries has the record's
trace time.

When ``lane_enable`` falls, new records are ignored, and those already
accepted drain to the top with the tables they were coded against. A
pending start or resync restart and a long marker that is due for drops
stay pending and are written in the first free slot. A pending drop count
of 255 or less with no marker due stays pending until the next restart
entry. Table contents are not used again until the next restart.

Prediction schedule
~~~~~~~~~~~~~~~~~~~

The predictor issues at most one access every two cycles, on a fixed
two-cycle phase. Each table is read on even edges and written on odd edges,
so its single port alternates between a read and a write. SRAM data out
goes straight into a register with no logic in front of it, because the
macro's clock-to-output is 5.3 ns at the slow corner.

.. list-table:: Access *n*, its record sampled at the trace port on edge E0
   :header-rows: 1

   * - edge
     - stride and value history tables
     - difference table
   * - E1
     - index registered (FIFO bypass when empty)
     -
   * - E2
     - read
     -
   * - E3
     - data out registered
     -
   * - E4
     - stride and last-value compare registered, difference *d* and new
       entries registered
     - read at ``hist`` from the value history entry after bypass
   * - E5
     - write of access *n*
     - data out registered
   * - E6
     -
     - DFCM compare registered with the assembled record, new entry
       registered
   * - E7
     -
     - write of access *n*

Access *n* + 1 reads the stride and value history tables before access *n*
writes them, and reads the difference table before access *n* writes it.
One bypass register on each side, selected by comparing table indices,
gives access *n* + 1 the entries that access *n* wrote. Every access
therefore sees the updates of every earlier access. A restart invalidates
both bypass registers, and the writes of accesses issued before the
restart do not set valid bits.

A marker entry uses no table. The FIFO may be read twice in one two-cycle
slot, once for a marker entry and once for a record entry, and a marker
entry travels with the next record's access so that the outputs keep the
FIFO's order. A marker with no record behind it is issued alone.

Table entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - index
     - bits 31:0
     - bits 63:32
   * - stride
     - PC hash
     - last address
     - ``stride0`` (47:32), ``stride1`` (63:48)
   * - value history
     - PC hash
     - last value
     - ``hist`` (39:32), bits 63:40 zero
   * - difference
     - ``hist``
     - candidate 0
     - candidate 1

Stride predictor
~~~~~~~~~~~~~~~~

The stride predictor computes ``da = addr - last_addr`` (32 bits, modulo
2^32). Stride 0 hits when ``da`` equals ``stride0`` sign-extended to 32
bits, and stride 1 hits when it equals ``stride1`` sign-extended.
``stride0`` is the confirmed stride and ``stride1`` the last one seen. As
in the thesis's stride predictor, the second stride is taken up only when
it is seen twice:

- ``da`` fits in 16 signed bits when ``da[31:15]`` is all zeros or all
  ones.
- New ``stride0`` is ``da[15:0]`` when ``da`` fits and equals ``stride1``
  sign-extended, else the old ``stride0``.
- New ``stride1`` is ``da[15:0]`` when ``da`` fits, else the old
  ``stride1``.
- New last address is ``addr``.

Value predictor
~~~~~~~~~~~~~~~

The value predictor computes ``d = value - last_value`` (32 bits, modulo
2^32). The last-value predictor hits when ``d`` is zero. The DFCM
predictor reads the difference table at ``hist`` and hits on candidate 0
or candidate 1 when ``d`` equals it. The difference table is updated with
the most recently used candidate first, and holds no value twice:

- The history hash is ``fold(d) = d[7:0] ^ d[15:8] ^ d[23:16] ^ d[31:24]``
  and ``new_hist = {hist[5:0], 2'b00} ^ fold(d)``, so it covers the last
  four differences.
- The value history entry becomes last value ``value`` and ``new_hist``.
- At index ``hist`` (the old one), when ``d`` differs from candidate 0,
  candidate 1 becomes candidate 0 and candidate 0 becomes ``d``. Otherwise
  the entry is written back unchanged.

Every access writes all three tables.

Records
~~~~~~~

A lane record is ``rec_len`` bits (5 to 72) of ``rec_data``, starting at
bit 0. Bit 0 is the first bit of the stream. A code written as ``'10'``
puts 1 first and 0 second. A number field follows its code with its least
significant bit first.

.. list-table:: Data record
   :header-rows: 1

   * - field
     - bits
     - code
   * - size
     - 2
     - ``trace_size``
   * - write
     - 1
     - ``trace_write``
   * - address
     - 1, 2 or 34
     - ``'0'`` stride 0 hit, ``'10'`` stride 1 hit, ``'11'`` and the
       32-bit address
   * - value
     - 1, 2, 3 or 35
     - ``'0'`` last value, ``'10'`` DFCM candidate 0, ``'110'`` DFCM
       candidate 1, ``'111'`` and the 32-bit value

Where several predictors hit, the shortest code wins (stride 0 ahead of
stride 1, last value ahead of candidate 0 ahead of candidate 1).

A marker has size 3 followed by a 2-bit type in place of the write bit and
the first bit after it. The type is a number field.

.. list-table:: Markers
   :header-rows: 1

   * - type
     - name
     - payload
     - length
     - ``rec_delta``
   * - 0
     - drop
     - 8-bit drop count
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

A record entry with a non-zero drop count produces a drop marker and then
the data record. A restart entry produces a long marker when its drop count
is not zero (with gap 0) and then the restart marker. A record entry with
its restart bit set produces the same two markers, with the record's drop
count and its trace time, and then the data record with gap 0. The restart
clears the valid bits before that record's access reads them. A long
marker entry produces one long marker. ``rec_delta`` of a data record is
its gap.

A decoder keeps a trace time for each lane. A restart marker sets it and
resets the decoder's copy of the lane's tables to zeros. A data record or a
long marker adds its gap. A drop marker adds nothing. The trace time of a
data record after this update is the cycle in which it was presented.

Output queue and port
~~~~~~~~~~~~~~~~~~~~~

The encoder writes up to four outputs an access (a long marker and a
restart marker from a restart entry, then a drop marker and a data record) into an output queue. An
access is issued only when the queue has room for the outputs of every
access in flight and its own, so the SRAM schedule never stops
mid-access. The queue drives ``rec_valid``, ``rec_data``, ``rec_len`` and
``rec_delta``, and an output is transferred in each cycle in which
``rec_valid`` and ``rec_ready`` are both 1. ``rec_data`` bits at and above
``rec_len`` are zero.

``lane_idle`` is 1 when the FIFO, the predictor and the output queue are
empty and no restart or long marker is pending. The lane registers its
inputs first, so ``lane_idle`` falls in the cycle after a record is
presented with ``lane_enable`` at 1 or ``lane_enable`` rises, from cycle
*d* + 2 for a ``CTRL`` write whose data phase is cycle *d*.
``STATUS[3:0]`` shows it one cycle later still.

Lane BIST
~~~~~~~~~

``lane_bist`` registers the BIST commands at the lane's edge and drives the
three macros' ``A_BIST_*`` pins from those registers. The functional pins
keep no test logic. ``bist_en`` drives ``A_BIST_EN``. ``bist_men``,
``bist_wen``, ``bist_ren`` and ``bist_addr`` drive their pins on all three
macros. ``A_BIST_BM`` is all ones. ``bist_data`` is the march's logical
value, written as a checkerboard:

``pattern(data, addr)[i] = data ^ addr[0] ^ i[0]`` for bit *i* of the word

A read's data out is registered and then compared with the pattern of the
value that the read command carried. A mismatch sets the macro's sticky
fail flag. ``bist_clear`` clears the three flags. ``bist_fail[0]`` is the
stride table, ``[1]`` the value history table and ``[2]`` the difference
table.

Top
---

Merge and tags
~~~~~~~~~~~~~~

``trace_merge`` registers each lane's output, and takes up to one output a
lane a cycle, up to four a cycle, in round-robin order while the packer's
staging register has room. Each lane offers at most about one output a
cycle and one access every two cycles at full load, so the merge takes
more than two a cycle and any backlog drains. The order of items from
different lanes within the stream is free. The order of one lane's items
is the lane's order.

Each item is a tag followed by the lane record. The tag is the 2-bit core
ID (the lane number), a number field, and a delta code from ``rec_delta``:

.. list-table:: Delta code
   :header-rows: 1

   * - ``rec_delta``
     - code
     - bits
   * - 2
     - ``'0'``
     - 1
   * - below 16
     - ``'10'`` and 4 bits
     - 6
   * - below 256
     - ``'110'`` and 8 bits
     - 11
   * - other
     - ``'111'`` and 16 bits
     - 19

The shortest code is used. An item is therefore 8 to 93 bits.

While ``CTRL.flush`` is 1, the merge discards the outputs of each lane
whose ``lane_enable`` is 0 and counts each one in that lane's drop counter.
The outputs of enabled lanes wait for buffer room as usual.

Packer and stream
~~~~~~~~~~~~~~~~~

``trace_packer`` appends items to a staging register of at least
64 + 4 x 93 bits and splits them freely across word boundaries. The
stream's bit *k* is bit *k* mod 64 of buffer word *k* div 64. The packer
writes every full word, up to two a cycle. Words are interleaved over the
four SRAMs by word address modulo 4, so two writes in one cycle go to two
different SRAMs. In a cycle with a free write slot, the partly filled word
is written as well, using the SRAM bit masks. The mask covers every valid
bit of that word, so each such write rewrites the word's earlier bits too.
Sustained capacity is 128 bits a cycle. Two accesses a cycle are taken
without a drop while 60% of the address and value fields are coded as
hits. Each wrap-mode segment clears the tables, so a program codes fewer
hits than on warm tables.

The stream is divided into segments of 128 words. For each of the 16
segments of the 11-bit word pointer space (pointer bits [10:7], stream bits
[16:13]), the packer keeps the bit offset from the segment's start of the
first item that starts in it, in an 8-bit entry. The entry is written one
cycle after that item enters the staging register. Since the packer writes
word *w* only while ``w - RD_PTR`` is below 1,024, it never reaches the
segment 16 ahead of ``RD_PTR``, so the entries that ``RD_PTR`` can select
are never overwritten early.

The decode segment is the first segment whose start word is at or after
``RD_PTR``. It is segment ``RD_PTR[10:7]`` when ``RD_PTR[6:0]`` is 0, and
segment ``RD_PTR[10:7] + 1`` (modulo 16) otherwise. ``SYNC`` gives the
entry of the decode segment, and a read of ``RD_PTR`` returns the same
8 bits in [23:16], so that one read gives a pointer and an offset taken in
the same cycle.

Trace buffer
~~~~~~~~~~~~

The buffer holds 1,024 words of 64 bits. ``WR_PTR`` and ``RD_PTR`` are
11-bit word pointers, and a word's place is its pointer modulo 1,024. The
fill level is ``WR_PTR - RD_PTR`` modulo 2,048. The packer writes word *w*
only while ``w - RD_PTR`` is below 1,024.

With ``CTRL.wrap`` at 0 the buffer is a queue. Software advances
``RD_PTR`` after reading, the packer never overwrites unread words, and a
full buffer stops the packer. The lanes' FIFOs then absorb the stall and
drop, with markers, so a decoder has every record from the restart on.

With ``CTRL.wrap`` at 1 the buffer is a circular trace buffer that never
stops. When the packer must write word *w* and ``w - RD_PTR`` is 1,024,
``RD_PTR`` moves to the start of its next segment, so the buffer keeps the
newest seven to eight segments. A pointer moved in this way is always a
segment start. When an item is the first to start in a new segment, the top
pulses ``lane_restart`` to every lane. A decoder reads ``RD_PTR`` once,
starts at bit ``SYNC`` (``RD_PTR[23:16]``) of the decode segment's first
word, parses items up to ``WR_PTR`` (the codes are self-delimiting), and
decodes each lane's records from that lane's next restart marker on.
Records ahead of it give their missed fields only.

An AHB-Lite read of a buffer word uses the SRAM read port. When the packer
is writing the same SRAM, the read waits one cycle, and then the packer
yields that SRAM's slot, so a read waits at most two cycles for the
packer.

Registers
~~~~~~~~~

The AHB-Lite window is 16 KB (``haddr[13:0]``). Each register is 32 bits.
Register accesses have no wait state. A buffer read has two wait states,
and up to two more while the packer holds the SRAM. Writes must be 32 bits
wide (``hsize`` 2). A narrower write to a register, any write to the
buffer, and a buffer read while BIST owns the macros get a two-cycle ERROR
response. Other offsets read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x0000 to 0x1FFF
     - buffer
     - read, any ``hsize``
     - word *w* low half at 8 *w*, high half at 8 *w* + 4, the whole
       32-bit half on ``hrdata``
   * - 0x2000
     - ``CTRL``
     - read, write
     - [3:0] lane enable, [4] flush, [5] wrap
   * - 0x2004
     - ``STATUS``
     - read
     - [3:0] ``lane_idle`` of the cycle before, [4] packer empty, [5]
       buffer full, [6] BIST owns the macros, [10:7] ``lane_enable`` as
       driven
   * - 0x2008
     - ``WR_PTR``
     - read
     - [10:0] word pointer, [21:16] bits in the partial word
   * - 0x200C
     - ``RD_PTR``
     - read, write
     - [10:0] word pointer, [23:16] ``SYNC`` (read only)
   * - 0x2010
     - ``SYNC``
     - read
     - [7:0] first item offset in the decode segment
   * - 0x2014
     - ``THRESHOLD``
     - read, write
     - [10:0] fill level for the threshold interrupt
   * - 0x2018
     - ``IRQ_ENABLE``
     - read, write
     - [0] threshold, [1] BIST done, [2] drop
   * - 0x201C
     - ``IRQ_STATUS``
     - read, write 1 to clear bits 1 and 2
     - [0] fill level at or above a non-zero ``THRESHOLD``, [1] BIST done,
       [2] drop
   * - 0x2020
     - ``BIST_CTRL``
     - write
     - [0] start
   * - 0x2024
     - ``BIST_STATUS``
     - read
     - [15:0] fail flags, [16] done, [17] refused, [18] running
   * - 0x2028
     - ``BIST_CYCLES``
     - read
     - cycles from start to done: counts from 0 at the start while BIST
       owns the macros
   * - 0x2030 to 0x203C
     - ``DROP0`` to ``DROP3``
     - read, any write clears
     - records dropped by lane *N* and outputs of lane *N* discarded by
       the flush

Fail flag 3 *N* + *k* is lane *N*'s macro *k* (0 stride, 1 value history,
2 difference), and flags 12 to 15 are buffer SRAMs 0 to 3.

A register read returns the register's value in the cycle of its data
phase, except ``STATUS[3:0]``, which shows ``lane_idle`` one cycle late.
A write to ``RD_PTR`` in the cycle in which the packer moves it in wrap
mode is lost. A write to ``CTRL`` takes effect on the lanes one cycle
after its data phase.

Interrupts
~~~~~~~~~~

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. Bit *k* of
``IRQ_ENABLE`` enables bit *k* of ``IRQ_STATUS``.

.. list-table:: ``IRQ_STATUS``
   :header-rows: 1

   * - bit
     - name
     - set
     - cleared
   * - 0
     - threshold
     - while the fill level is at or above a non-zero ``THRESHOLD``
     - while the fill level is below it, and never by a write
   * - 1
     - BIST done
     - when BIST ends
     - by a write with bit 1 at 1
   * - 2
     - drop
     - by the edge at which a drop or a flush discard of any lane adds to
       its ``DROPn`` counter
     - by a write with bit 2 at 1

When an event that sets bit 1 or 2 and a write that clears it meet at the
same edge, the bit stays set, so that no completion or loss goes unseen. A
write with bit 1 or 2 at 0 leaves that bit alone. A write to ``DROPn``
clears that counter and leaves ``IRQ_STATUS[2]`` alone. A reset clears
both registers.

A read of ``IRQ_STATUS`` or ``IRQ_ENABLE`` returns that register's drop
bit on ``hrdata[2]``. The drop bits enter the read data in these two reads
alone and never during a buffer read, so every other read returns on
``hrdata[2]`` what it returned before the drop interrupt.

The drop interrupt (bit 2 of both registers) is the change of release 1.2,
which made it as a metal-only ECO on the spare cells of release 1.1. From
release 1.3 on it is part of the RTL of the AHB-Lite slave, and its two
registers are scan flip-flops in the top's chains. Releases 1.0 and 1.1
read bit 2 of both registers as 0 and ignore writes to it.

Lane enable
~~~~~~~~~~~

``lane_enable`` of lane *N* follows ``CTRL[N]`` with two holds. It stays 0
while BIST owns the macros, and it cannot rise while ``CTRL.flush`` is 1.
An enable written meanwhile takes effect, with its restart, once BIST has
ended or the flush is cleared.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL[0]`` starts the march if, in the cycle of its
data phase, every lane's ``lane_enable`` is 0, every lane's ``lane_idle``
is 1 in that cycle and in the cycle before, the packer is empty and no
buffer read is in progress. Otherwise the start is refused and
``BIST_STATUS.refused`` is set. A lane that sampled a record or its rising
enable at the edge before the data phase is not idle in it, so every entry
that a lane has sampled is in the buffer before an accepted start. A start
clears ``done``, ``refused`` and the fail flags.

The controller runs March C- on all 16 macros at once with the
checkerboard background:

``up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)``

That is 10 operations a word and 2,560 operation cycles. ``A_BIST_EN``
rises with no operation on either port in the cycle before and the cycle
after, and falls the same way, as the SRAM datasheet requires. Commands
reach each lane through registers at both ends, so every hop fits one
cycle. BIST owns the macros from the start until two cycles after
``A_BIST_EN`` falls at the macros, and a buffer read meanwhile gets an
ERROR response. Table contents after BIST are undefined until the next
restart. The march also overwrites every buffer word and keeps both
pointers, so read every full word before a start. The partly filled word
is restored by the packer's next write to it.

Latency
-------

The latency of a record is counted from the edge that samples it at the
trace port (edge *n* + 1 for a record presented in cycle *n*) to the edge
that writes the buffer word holding its last bit. Without contention it is
at most 12 cycles.

A record is without contention when all of the following hold from the
cycle in which it is presented until its last bit is written:

- Its lane is idle in that cycle and has no drop count, restart or long
  marker pending, so that the record carries neither a restart nor a drop
  count and no marker of its own lane goes out ahead of it.
- No other lane has an output in the merge, and the staging register holds
  no bits but those of the partly filled word.
- No AHB-Lite buffer read is waiting or in progress.
- In queue mode, the buffer has room for the record's words.

The 12 cycles include the cycle that a record can wait for the predictor's
issue phase, and the second packer cycle that a record needs when its item
falls into three buffer words, since the packer writes two words a cycle.
An 85-bit item does so when it starts at bit 44 or later of a word.

Everything else that delays a record is contention:

.. list-table::
   :header-rows: 1

   * - event
     - what it does to the record
   * - older entries, accesses or outputs of its own lane
     - it waits its turn, one access every two cycles
   * - a marker of its own lane ahead of it (a restart that it carries or
       that was written just before it, a long marker, or the drop marker of
       a record with a drop count)
     - the marker goes out first, and a restart or long marker first moves
       to the hold register
   * - outputs of other lanes in the merge
     - their items take staging room and buffer words ahead of it
   * - a staging register without room for its item
     - the merge waits
   * - an AHB-Lite read of the buffer SRAM that the packer is writing
     - the packer yields that SRAM for one cycle
   * - a full buffer in queue mode
     - the packer stops, and the record waits in its lane

The latency run of the testbench measures the figures below from
``WR_PTR``, read in every cycle, and checks each against the bound in the
last column. A record behind a long marker for drops has no fixed bound,
and the run holds its figure to the 38 cycles that its own traffic gives.
The figures come from ``make bench-trace_compressor`` at commit 14f4703.

.. list-table::
   :header-rows: 1

   * - record
     - figure
     - measured
     - bound
   * - without contention, at every bit offset of a word and in both issue
       phases
     - ``latency_cycles``
     - 12
     - 12
   * - behind a restart marker of its own lane
     - ``latency_restart_cycles``
     - 13
     - 13
   * - behind a long marker of its own lane for the gap
     - ``latency_long_gap_cycles``
     - 12
     - 12
   * - behind a long marker of its own lane for drops
     - ``latency_long_drop_cycles``
     - 38
     - none

A record that carries a resync restart is issued with its restart marker,
which must first move to the hold register in a cycle between issue edges.
A record that reaches the FIFO in an issue cycle, and would otherwise be
issued at once, therefore waits two cycles and can take 13 cycles, one more
than the slowest record without contention. One that reaches it between
issue edges is issued as soon as without contention. A record behind a
restart marker written on its own took at most 12 cycles. A long marker for
the gap is written into an empty FIFO, and the record behind it took no
longer than one without contention. A long marker for drops is written only
into the slot that the FIFO frees first after a stall, behind
``FIFO_DEPTH`` - 1 older entries, so the record behind it waits for those as
well. How long it waits depends on the issue phase and on the outputs of
the entries ahead, so the case has no fixed bound, and 38 cycles is the
figure of the latency run's traffic, not a bound for every such record.

Scan
----

Each lane has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``) and the top
has 8 of its own. At the top, ``scan_in`` and ``scan_out`` bits 8 *N* to
8 *N* + 7 are lane *N*'s chains and bits 32 to 39 the top's. No chain
exceeds 500 flip-flops. ``scan_en`` selects shift. ``test_mode`` makes
every clock gate transparent. Chains are stitched after placement, and the
RTL ties ``scan_out`` to 0.
