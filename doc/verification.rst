Verification
============

The testbench ``trace_compressor_tb`` places ``trace_compressor`` once as
``dut`` and drives it only through its ports. It presents loads and stores
at the four trace ports, reads the trace buffer and the registers over
AHB-Lite, and decodes the buffer with a decoder of its own. The decoder
rebuilds each lane's stride, value history and difference tables from the
Trace compressor specification and compares every record it decodes with
the record that was presented: address, value, size, direction and trace
time. It also checks that every hit was coded with the shortest code and
that every record missing from the stream is counted by a drop or long
marker. A run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and a
message that names the lane, the trace time and the field that differ.

Testbench files
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/trace_compressor_tb.sv``
     - the top: clock, reset, the design, the watchdog and the run selection
   * - ``tb/trace_tb_if.sv``
     - the signals that the bench drives and reads
   * - ``tb/trace_bench_pkg.sv``
     - trace port driver, AHB-Lite master, buffer readout and the twelve
       runs
   * - ``tb/trace_model_pkg.sv``
     - PC hash, a model of one lane's tables, the log of presented records
       and the stimulus sources
   * - ``tb/trace_decoder_pkg.sv``
     - the stream decoder
   * - ``tb/trace_tb_pkg.sv``
     - register offsets, failure reporting, the stimulus random numbers,
       fault injection and the guard rule counters
   * - ``tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``
     - the project's model of the SRAM macro
   * - ``tb/sg13g2_slgcp_1.sv``
     - a model of the clock gate cell for RTL simulation
   * - ``tb/files.f``
     - the file list, RTL first

The SRAM model has the kit macro's name and ports. It writes with the bit
mask, reads, writes through when ``A_WEN`` and ``A_REN`` are both 1, holds
``A_DOUT`` between reads, and takes the ``A_BIST_*`` pins while
``A_BIST_EN`` is 1. Its words start with random contents. Every instance
checks the guard rule of the datasheet: no operation on either port at the
last edge before ``A_BIST_EN`` changes or at the first edge after it. It
also follows the march at its own BIST pins and fails at the first operation
that is not the next one of March C- with the checkerboard background, or
when ``A_BIST_EN`` falls before all 2,560 operations. Both checks start once
the bench has held the design in reset, since a gate-level simulation starts
from random values, and they are off from a scan shift to the reset after
it, since on a netlist the chains shift random values into the macros'
command registers. A run can make bits stuck in chosen macros, each named by
its path below the design (``u_lane2.u_history_sram.u_macro``). The bist and
bist_fault runs need this model in place of the kit's, also in gate-level
simulation.

Running the testbench
---------------------

Build once with Verilator under the build folder, then run each
test by name from the repository's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module trace_compressor_tb \
       -f tb/files.f --Mdir build/bench -j 4
   build/bench/Vtrace_compressor_tb +test=workload

``+period_ns=N`` sets the clock period (7.518 ns by default) and ``+seed=N``
changes the random stimulus (1 by default). The sign-off takes the period
from the design file, so the 150 MHz configurations run the testbench at
6.666 ns. ``make bench`` runs the sign-off
checks of the testbench, which build it the same way and run all twelve
tests. The same file list also runs in the project's simulator, whose
command line is kept with the other tool commands under Tools.

The latency run takes the bounds of its figures from the Trace compressor
specification, section Latency. ``+latency_restart_limit=N``,
``+latency_long_drop_limit=N`` and ``+latency_long_gap_limit=N`` replace
them, and ``+last_record_shift=N`` moves lane 0's last record before its
long stall by *N* cycles. ``make bench-latency-bad`` runs the latency run on
each such case in ``tests/cases/latency_*.f``, and every one must fail with
the message that its case names.

``+test=bist_reset`` runs the last part of the reset run alone (a march
reset while it runs), and ``+bist_reset_offset=N`` resets it at one point,
*N* cycles after the data phase of its start. ``make bench-bist-reset-bad``
builds the testbench on a copy of ``rtl/`` with
``tests/cases/mutant_bist_state_reset.patch``, which takes the BIST
controller's state out of its reset (``mbist_controller.sv``, line 74), and
runs that part at each of the four points with the simulator going on past
the first error. It passes only when the run fails at every point because
``BIST_STATUS`` or ``STATUS[6]`` reads other than 0, or ``irq`` is 1, in
the cycles after the reset. CI runs it. At commit 2b7fc2f all four points
failed so: ``BIST_STATUS`` 00010000 (done) and ``irq`` 1, 2,574 cycles
after the reset at points 1, 5 and 1,300, and 14 cycles after it at point
2,566. At points 5, 1,300 and 2,566 the traced stream also failed (0 of
100 records decoded in each lane), and so did the SRAM model's guard and
march checks; at point 1 only the BIST registers and ``irq`` did.

A run stops itself with ``BENCH FAIL`` when its watchdog expires. In the
bench check of ``make bench-trace_compressor`` at commit 14f4703 the twelve
runs took 15 s together in Verilator, of which the drain run took 4.8 s for
its 140,000 idle cycles, the latency run 4.5 s for its stall of 65,535
cycles and its ``WR_PTR`` reads, and the enable run 2.9 s for its 128
restarts behind bursts. The drain and flush runs changed at commit 8b75247,
where the twelve runs took 15.5 s together (``rtl_simulation_s`` of
``signoff run signoff/trace_compressor.toml --only
lock,design,bench,coverage,mutants -j 4``). The time of each run was not
measured again there. With the reset run's march reset (commit 2b7fc2f),
the twelve runs took 18.2 s together (``make bench-trace_compressor`` on
that commit's sources, without ``-j``).

Runs
----

The ID column refers to the rows of the Design review.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - run
     - what it checks
     - ID
   * - ``workload``
     - Four cores offer one access every two cycles for 10,000 cycles in wrap
       mode, aimed at 60% hits in each field, cores 1 and 3 a cycle after
       cores 0 and 2. All records are accepted and none dropped. The window
       from ``RD_PTR`` is decoded from ``SYNC`` on, every lane has one
       restart marker for each segment of it, and at least 55% of each field
       must be coded as hits there. Then each core offers bursts of 16
       records on consecutive cycles followed by 16 idle cycles for 4,096
       cycles, aimed at 60% hits, each core 8 cycles after the one before,
       so that two records arrive in every cycle. No record is dropped, the
       window decodes exactly, and its restart markers include some carried
       by a record and some written on their own.
     - R1, R2, R11, R18, R20
   * - ``latency``
     - The latency of single records without contention at every bit offset
       of a word in both issue phases, a stream that ends exactly on a word
       boundary (``WR_PTR`` shows no partial bits), then back-to-back
       accesses with equal table indices and equal difference-table indices
       that produce every address, value and delta code. In wrap mode, the
       latency of records that carry a resync restart or follow its marker.
       In queue mode, the latency of a record behind a long marker for more
       than 255 drops, and of records one to three cycles behind long markers
       for the gap. Lane 0 is released from a stall so that its FIFO frees a
       slot exactly 65,535 cycles after its last entry, when its long marker
       has waited a cycle, and the record offered in that slot must be
       dropped and counted in the marker.
     -
   * - ``bist``
     - The march started right behind a buffer read, which completes, and
       ahead of one, which gets ERROR. Done, ``BIST_CYCLES``, the 16 pass
       flags, the done interrupt and its clearing, and a start refused with
       a lane enabled. Tracing after the march decodes exactly. A last march
       starts right behind the write that disables a lane whose last record
       is still coming in. The guard rule was checked on all 16 macros.
       From a new reset, with every full word read before each start as the
       specification asks: a start right behind the write that disables
       lane 0, whose record is presented in that write's data phase, and a
       start right behind a one-cycle enable of lane 1 while it holds drops
       for its start restart, must each be refused. A march behind the
       reads follows each, and the whole stream from reset then decodes,
       with every record, restart, drop count and partly filled word in
       it.
     - R6
   * - ``bist_fault``
     - A stuck bit in the value history SRAM of lane 2 raises flag 7 alone.
       Two further marches put a stuck bit into eight macros each, so that
       every macro is faulty once, and must raise exactly those flags. A
       march without faults clears them.
     -
   * - ``reset``
     - ``rst_n`` asserted in mid-traffic while ERROR responses are in
       flight, ``hreadyout`` 1 and ``hresp`` OKAY during reset. A ``CTRL`` write with
       its address phase in cycle 0 takes effect, and the records presented
       in cycle 0 are ignored. Reset values, narrow and buffer writes get
       ERROR, unused offsets read 0. Then, from a new reset, all four lanes
       trace at about 0.3 records a cycle when ``clk`` stops for a shift:
       ``test_mode`` and ``scan_en`` rise, 100 cycles of 40 ns with random
       ``scan_in``, both fall with the clock stopped, ``rst_n`` falls with
       the clock stopped and stays low for 5 running cycles. The stream
       traced after that reset decodes exactly. Last, a march is reset
       while it runs, 1, 5, 1,300 and 2,566 cycles after the data phase of
       its start (quiet cycles, enable, march, drain), with the done
       interrupt enabled. The SRAM model's guard and march checks are off
       from just before that reset until the bench arms them in the next
       one. After it, every BIST register reads 0, and for 3,200 cycles, more
       than a whole march, with the lanes disabled and idle,
       ``BIST_STATUS`` and ``STATUS[6]`` stay 0 and ``irq`` stays 0, as
       the specification's Clocks, reset and modes asks (the BIST
       controller idle after reset). All four lanes then trace 100 records
       each, which decode exactly, and a march started afresh runs 2,570
       cycles, passes, raises the done interrupt and is seen whole on all
       16 macros. With the gating checks bound in (``make gating-lane``,
       ``make gating-top``), none may fire.
     - R7
   * - ``offsets``
     - Both-miss records from one lane start at all 64 bit offsets of a word,
       then four lanes of both-miss records exceed the packer's 128 bits a
       cycle. Every record decodes or is counted as dropped.
     - R1
   * - ``drain``
     - Queue mode: the buffer fills, the packer stops, the threshold
       interrupt rises and falls, and the buffer is drained while tracing
       goes on. A stall against the full buffer drops more than 255 records
       in every lane. For the next 70,000 cycles lanes 0, 2 and 3 stall
       against a full buffer with a full FIFO and fewer than 256 drops,
       while lane 1 idles and must send its long marker after exactly
       65,535 cycles. Once the buffer is read, lanes 0, 2 and 3 must each
       send a long marker with their drops and the whole gap above 65,535
       cycles, and the record offered after it decodes at its own cycle.
       Then ``RD_PTR`` is moved back to word 120 of its segment, so that the
       packer stops eight words short of a segment start, and every lane
       stalls for another 70,000 cycles while the bench reads the buffer.
       ``CTRL.wrap`` is set to release the stall while every core offers a
       record in every cycle, and the restart pulse reaches every lane
       before its FIFO frees a slot. Each lane must drop the record offered
       in that slot and write its restart on its own, behind a long marker
       of gap 0 with the drops of the stall. The run checks the restart's
       time, that marker and the dropped record in every lane, which kills
       mutant 27 (section Mutants). The whole stream decodes. Each ``DROP``
       register is cleared by a write to itself and by no other write.
       ``SYNC`` is read while the full buffer holds the next segment's first
       item back.
     - R2, R5, R12, R16, R31
   * - ``overload``
     - One core offers a record every cycle for 1,000 cycles: one in two is
       accepted in the second half, every decoded record pairs with its PC,
       and ``DROP0`` equals the drops in the markers. Three cores at a
       quarter load drop nothing, and records of size 3 are ignored.
     - R3
   * - ``enable``
     - A lane disabled with records queued and enabled 10 cycles later, a
       lane disabled and enabled twice within 256 cycles while tracing, an
       idle lane re-enabled and given its last value again, and a lane
       enabled while BIST runs, which starts with a restart marker when BIST
       ends. Then every lane writes all 256 difference entries and all 256
       entries indexed by the PC hash, hits each of them, restarts and
       replays the writes, which must all miss. Last, each lane is restarted
       128 times behind a queued burst, so that the old accesses still write
       after the clear, and the entries they wrote must read as empty. Each
       burst aims at one chosen entry, and together the four lanes take each
       of the 256 difference entries and the 256 entries indexed by the PC
       hash through such a restart once. Last, every core offers a record in
       every cycle against a full buffer until each lane has dropped more
       than 255 records. Lanes 0 and 2 are disabled and enabled again, so
       that a start restart waits with their drops, and lane 1 keeps its due
       long marker. Lanes 0 and 1 are disabled before the buffer is read and
       are not idle while their markers wait. Lane 0's stream then ends with
       a long marker of more than 255 drops and gap 0 followed by its
       restart marker, lane 1's with a long marker of more than 255 drops,
       and the ``DROP`` register of each equals the drops in its markers.
       Lane 2, still enabled, restarts with all its drops in one long marker
       of gap 0.
     - R4, R13, R19
   * - ``timing``
     - A store behind 14 queued records on core 0 and a load 5 cycles later
       on an idle core decode at their own cycles. Lanes 0, 1 and 3, enabled
       behind a buffer that lane 2 has filled, are not idle while their
       outputs wait, carry the trace time of their restarts, not of the
       merge, and pass the drops still pending to a record that later finds
       the FIFO empty.
     - R5, R14, R20
   * - ``contention``
     - Back-to-back reads of the word being packed at full load, each with
       two to four wait states and never losing bits it showed before. BIST
       started behind a read, refused while a disabled lane drains, refused
       after a full stop until the flush and a move of ``RD_PTR`` empty the
       lanes and the packer. Before the BIST part, lane 0 alone fills the
       buffer in wrap mode to the last bits before word ``RD_PTR`` + 1,024,
       and one more record moves ``RD_PTR`` while ``RD_PTR`` is read in every
       cycle. Each read gives the ``SYNC`` of its own decode segment, and the
       window after the move decodes from the last read.
     - R6, R10, R17
   * - ``flush``
     - Queue mode with the buffer full: lanes with records waiting are not
       idle. Lane 1 is offered eight records and then 300 more in
       consecutive cycles, so that its queue fills and it drops more than
       255, and its long marker waits for a free slot. Once lane 1 is
       disabled, the flush discards its queued records and the long marker,
       which is written into the first slot that the flush frees. ``DROP1``
       must count one for each discarded record and one for the marker (at
       commit 8b75247, 25 records queued, none traced and 26 discards). The
       enabled lanes wait and decode exactly, and the lane's enable cannot
       rise until the flush is cleared. ``SYNC`` is read with the buffer
       full from reset. Then a wrap-mode window after ``RD_PTR`` moved is
       decoded from ``SYNC``, and again after a software write of ``RD_PTR``
       into the middle of the next segment, from the start of the segment
       after it. Last, ``RD_PTR`` is put on a segment start and
       ``CTRL.wrap`` is cleared while all four lanes trace, so that the
       packer stops 1,024 words on with the first item of the segment eight
       ahead waiting. ``SYNC`` must still give the first item of
       ``RD_PTR``'s segment, and the frozen window decodes. The run also
       holds the 19 cases of the drop interrupt (section Drop-interrupt
       cases).
     - R11, R15, R16, R17, R36, R37, R39

Figures
-------

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
   * - ``FIGURE accesses_per_cycle``
     - workload
     - records accepted at the four trace ports per cycle over the
       10,000-cycle window (counted records less the ``DROP`` registers)
   * - ``FIGURE dropped``
     - workload
     - sum of ``DROP0`` to ``DROP3`` after both the 10,000-cycle window and
       the bursts
   * - ``FIGURE latency_cycles``
     - latency
     - cycles from the edge that samples a record at the trace port to the
       buffer write that holds its last bit, the most without contention
   * - ``FIGURE latency_restart_cycles``
     - latency
     - the same, the most for a record that carries a resync restart or
       follows its lane's restart marker
   * - ``FIGURE latency_long_drop_cycles``
     - latency
     - the same, for the record behind a long marker for drops
   * - ``FIGURE latency_long_gap_cycles``
     - latency
     - the same, the most for a record one to three cycles behind a long
       marker for the gap
   * - ``FIGURE bist_cycles``
     - bist
     - ``BIST_CYCLES`` after the march
   * - ``FIGURE drop_irq_cases``
     - flush
     - drop-interrupt cases that passed, of 19
   * - ``FIGURE traffic_start_ns``, ``FIGURE traffic_end_ns``
     - workload
     - the window of full-load traffic, for the power analysis
   * - ``FIGURE cycles``
     - every run
     - cycles simulated since the last reset

How results are checked
-----------------------

Inputs change at the falling edge and outputs are sampled a quarter period
later. Cycle *n* starts at edge *n*, and edge 0 is the first rising edge at
which ``rst_n`` is high, so a record presented in cycle *n* must decode with
trace time *n*.

The AHB-Lite master checks every response. A register access has no wait
state, a buffer read two to four, and an ERROR response takes exactly two
cycles. After the first cycle of an ERROR the master cancels the transfer
in its address phase and issues it again.

The decoder starts each lane at its first restart marker. A data record's
trace time selects the presented record, whose PC stands in for the program
flow trace that a real decoder has. Between two decoded records of a lane,
the records presented while the lane was enabled but not decoded must equal
the drops counted by the markers in between. A record presented within a
few cycles of an enable edge may be counted either way, since the bench
does not see the lane's registered enable, and a record queued in a lane
that the flush empties may be either traced or discarded. At the end of a
run, each ``DROP`` register must equal the drops in the markers plus the
records still missing, where markers after a lane's last record count
toward those records.

A data record may have gap 0 only when it directly follows a restart
marker or a long marker of its lane, possibly with its own drop marker in
between. The decoder fails any other data record with gap 0.

Restart times are checked against their cause. A lane enabled by a
``CTRL`` write sees its enable from the cycle after the write's data phase,
and a lane with room in its FIFO writes its restart in that slot, so the
marker carries the cycle after that. Runs that decode the whole stream
check this time for every such enable, except where the bench enables a
lane whose FIFO is full. The bench cannot see a ``lane_restart`` pulse, but
the pulse reaches every lane in the same cycle *p*. A lane that writes a
record of cycle *p* carries the restart with it, at time *p* and followed
by that record with gap 0, and any other lane with room writes the restart
on its own at time *p* + 1. In every wrap-mode window the restarts of one
pulse must therefore agree on one *p*, and each pulse must give one
restart in every enabled lane.

``SYNC`` is checked against the decoder wherever the bench reads it.
Except in the reads of every cycle in the contention run, a read of
``RD_PTR`` is followed by a read of ``SYNC``, and both offsets must equal the first item of the decode segment, the first segment
that starts at or after ``RD_PTR``. In a wrap-mode window the decoder
records the first item of each segment it parses, and the bench, with the
lanes idle, writes ``RD_PTR`` onto each later segment start or a few words
before it and reads both values back. Later reads of those segments, such
as the frozen window of the flush run and the reads around the packer's
move in the contention run, are compared with the same record. In queue
mode the stream from reset gives every segment's first item, and a read is
checked when ``WR_PTR`` was at least two words past the decode segment's
start, as the Trace compressor interface, *Segments and SYNC*, requires.

The latency run times records by reading ``WR_PTR`` in every cycle. A
register read has no wait state, and ``WR_PTR`` moves at the edge of each
buffer write, so the first read whose data phase in cycle *d* shows a
record's last bit, after a read in cycle *d* − 1 that does not, gives the
writing edge *d* exactly. For a record presented in cycle *n* the latency is
*d* − (*n* + 1). No buffer read is in progress while it is timed.

Without contention, lane 0 sends one 85-bit item at a time, with the lane
idle and the packer empty. Records two cycles apart first pad the stream to
the wanted bit offset, and each of the 64 offsets is timed once for a record
presented in an even cycle and once in an odd one. Records take 11 or 12
cycles in even cycles and 10 or 11 in odd ones, the higher figure from bit
44 on. Ahead of this, six rounds look for the end of a new record with one
buffer read at a chosen delay, repeated with the delay one cycle longer
until the record's bits are there, so that the bits themselves are seen in
the SRAM. When such a read returns them in cycle *e*, the write happened no
later than edge *e* − 2. These rounds give 9 to 11 cycles, and must stay at
12 or below.

Behind a restart, lane 0 traces alone in wrap mode. The stream is brought to
a segment start, so that the next record is the first item of the new
segment and the top pulses ``lane_restart``. A first probe in each cycle
parity finds the pulse from the time of the restart that this record alone
causes. Further probes present a second record from one cycle before the
pulse, where it goes ahead of the restart, to four cycles after it. In the
pulse's cycle it carries the restart, and later it follows a restart marker
written on its own. The words from the first record on are decoded on their
own, since the restart marker syncs the lane. For every case behind the
restart, the first record's gap and value are chosen so that the second
spans three buffer words, and a case is repeated until it does.

Behind a long marker for drops, lane 0 fills the queue-mode buffer with
75-bit records two cycles apart until its FIFO is full, drops more than 255
records, and the bench then reads the buffer and writes ``RD_PTR`` in a
chosen cycle. The marker takes the slot that the FIFO frees first, and the
record behind it is timed. This also gives the cycles from the ``RD_PTR``
write to that slot and lane 0's last record before the stall. The run is
then repeated from reset without the drops, with the last record placed in
the cycle parity of the freed slot and ``RD_PTR`` written 65,535 cycles
later less those cycles, so that the slot is freed exactly when the long
marker for the gap has waited a cycle. The top's ports can produce this,
because a full buffer in queue mode holds the FIFO full for as long as
``RD_PTR`` stays, and the FIFO then frees its first slot a fixed number of
cycles after the ``RD_PTR`` write, always in an issue cycle. The marker must have gap 65,536 and
count the record offered in that slot. Lanes 1 to 3, enabled behind the
full buffer, each send one record, and their long markers for the gap come
after the release. Lane 0 pads the stream ahead of each of these 89-bit
markers to bit 38 of a word, so that the record behind it, one to three
cycles later, starts at bit 63 and spans three words.

The march overwrites every buffer word. Before the march in the enable run
the bench reads every full word and the partial word, and when it reads that
word again it checks that the packer's next write restored its earlier
bits, so that the stream across the march decodes.

Mutants
-------

The sign-off's mutant check changes the RTL at one point at a time and runs
the testbench on each mutant. Since the drain run produces the ``gap_fits``
case (commit 8b75247), the check catches every mutant of the top, and one
mutant of the lane survives:

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - lane
   * - mutants caught
     - 30 of 30 (100%)
     - 29 of 30 (96.667%), mutant 28 survives
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 824 of 824
     - 332 of 332
   * - branches covered
     - 341 of 341
     - 179 of 179
   * - all runs (``rtl_simulation_s``)
     - 15.5 s
     - 17.0 s

The top's figures are from ``signoff run signoff/trace_compressor.toml
--only lock,design,bench,coverage,mutants -j 4`` at commit 8b75247, and the
lane's from the same checks of ``signoff/trace_lane.toml`` at that commit.
The same command at commit d2a87b8, before the change, caught 29 of 30
(96.667%), with mutant 27 alive.
At commit 2b7fc2f the same checks of the top caught 29 of 30 (96.667%),
with mutant 19 alive (stuck at 0 in bit 2 of a comparator that sets a
difference valid bit of group 11 in ``u_lane2``), as in release 1.5's
release run; the README lists it under Open items.

Mutant 27 of the top's check is ``gap_fits`` stuck at 1 in
``record_fits`` of ``u_lane1.u_input`` (``lane_input.sv``, line 172). It
writes a record whose gap exceeds 65,535 cycles, which the Trace compressor
specification refuses (section Input FIFO). This needs a resync restart that is pending when the
lane's FIFO frees its first slot after more than 65,535 cycles without an
entry, with a record offered in that slot and at most 255 drops pending. A
long marker due for the gap would take the slot, but the pending restart
holds it back. The original then drops the record and writes the restart on
its own, and the mutant writes the record carrying the restart, with the
gap cut to its low 16 bits.

The top's ports produce the case because a full buffer in queue mode stops
the packer (``allow_a`` and ``allow_b`` in ``trace_packer.sv``), and a lane
whose outputs wait keeps its FIFO full for as long as ``RD_PTR`` stays. A
write that sets ``CTRL.wrap`` lets the packer write on at once, and the top
pulses ``lane_restart`` when the first item of the next segment enters the
staging ring (``trace_packer.sv``, line 259). When the packer has stopped a
few words short of a segment start, that item is among the first that the
merge takes after the write, so the pulse reaches the lanes before their
FIFOs free a slot. The drain run sets this up at its second stall (section
Runs). With mutant 27 in lane 1 the run fails at commit 8b75247 with
``lane 1 record at trace time 91556 (bit 211722) matches no presented
record``.

Until then mutant 27 was a listed miss. Its proof of equivalence at the
ports of ``lane_input`` got no answer (exit 2 after 730 s, ``make
mutant-proofs`` at commit a17354a). Two witnesses showed that it is not
equivalent: ``make mutant-witness`` at the lane's ports (commit a17354a),
and ``make mutant-witness-top`` from the top's trace ports and AHB-Lite
alone (commit a957b24), where lane 1's restart marker in the buffer carries
trace time 72,901 in the original and 7,364 in the mutant. The drain run
follows the top's witness. The notes *Mutant proofs* (sections The witness
and The top's witness) describe both benches.

Mutant 28 of the lane's check is entry 136 of ``u_clear.hash_bits`` without
a reset (``table_clear.sv``, line 70). The argument for it is that every
record follows a start restart, and the restart clears the valid bits
before that record's access reads them. ``hash_valid`` of ``table_clear``
reads entry 136 in every cycle, so the mutant is compared at the lane's
ports, from reset, with the equivalence checker. Two attempts got no answer
within the 900 s limit: the proof of ``make mutant-proofs`` (exit 2 after
850 s at commit a17354a), and ``make mutant-proof-hash``, which states the
argument as a relation for the checker to prove and compares with the
original's netlist (exit 2 after 724 s at commit da94aac). The mutant
therefore stays undecided. The notes *Mutant proofs* (sections How a
mutant is proven, and Mutant 28 and its relation) give the method, the
relation and what stayed open.

``make mutant-proofs`` still runs the proofs of both mutants and fails on
both. It took 26 minutes at commit a17354a, since both proofs run to their
limit, so it runs on its own, outside ``make signoff`` and CI. ``make
mutant-proofs-bad`` runs the proof on ``gap_fits`` stuck at 0, which drops
every record, and passes only when the checker finds the difference (exit
1 after 23 s at commit a17354a). ``make mutant-witness-bad`` and ``make
mutant-witness-top-bad`` run the two witnesses with mutant 28, whose
outputs there are the same, and pass only when the comparison finds no
difference. These three targets, ``make mutant-witness`` and ``make
mutant-witness-top`` run in CI.

Drop-interrupt cases
--------------------

The flush run holds 19 cases of the drop interrupt (bit 2 of
``IRQ_STATUS`` and ``IRQ_ENABLE``). The first three follow the reset at the
start of the run, and a march then sets ``IRQ_STATUS[1]``. The others run
at the end, when every lane's FIFO is full behind the full buffer, so that
a record offered is dropped at once and a disabled lane's outputs wait
until the flush discards them.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - case
     - what must hold
     - cases
   * - reset
     - ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` read 0 and ``irq`` is 0
       after reset, and again after a reset with both bits set
     - 2
   * - ``IRQ_ENABLE`` writes
     - each value written to bits [2:0] reads back
     - 1
   * - a drop in each lane alone
     - the drop sets ``IRQ_STATUS[2]`` and adds one to that lane's
       ``DROPn`` only
     - 4
   * - a flush discard of each lane's records
     - the discard sets the bit and adds to that lane's ``DROPn`` only
     - 4
   * - a flush discard of a restart marker alone
     - lane 3 is enabled for one cycle without a record and then disabled
       with the flush set. The discard of its start markers sets the bit
       and adds one or two to ``DROP3``
     - 1
   * - clear
     - a write with bit 2 at 0 and a write to ``DROP0`` leave the bit set,
       and a write of 1 to bit 2 clears it
     - 1
   * - set edge
     - the bit reads 1 from the same cycle after a drop as ``DROP0`` reads
       the new count
     - 1
   * - clear at a drop
     - a clear in the cycle of a new drop leaves the bit set, and a clear
       one cycle later clears it
     - 1
   * - writes of bit 1 and of bit 2
     - each clears its own bit and leaves the other set
     - 2
   * - ``irq``
     - ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` with the drop enable on
       and off, alone and with the other enables
     - 1
   * - buffer reads between the drop bits
     - 16 buffer reads, each between reads of ``IRQ_STATUS`` and
       ``IRQ_ENABLE``, give the same data with both drop bits at 1 as with
       both at 0, and some of them have bit 2 at 0
     - 1

A failed check fails the run as in any other run. The flush run also
prints ``FIGURE drop_irq_cases`` with the number of cases that passed. The
top's 150 MHz configuration (``signoff/trace_compressor_150.toml``)
requires at least 19 (goal ``bench_drop_irq_cases``), so that a case lost
from the run fails as well.

Release 1.2 made the drop interrupt as a metal-only ECO on release 1.1, so
its RTL change and these cases were patches in ``eco/``, applied to copies
of ``rtl/`` and ``tb/`` and run as the patched testbench (``make
bench-trace_compressor_eco``). Release 1.3 folds both patches into the
sources. ``tb/`` is now release 1.2's signed-off testbench, and the cases
run in the flush run of the testbench itself. No run of the testbench on
the sources of release 1.3 is recorded yet.

The nineteenth case, the buffer reads between reads of both drop bits, was
added at commit 9418b18. The whole run of release 1.2 at that commit gave
``bench_drop_irq_cases`` 19 on the patched testbench, with 100% of the
mutants and control mutants of the patched RTL caught. The earlier figures
below come from ``make -j4 -O eco-sources bench-trace_compressor_eco
eco-patch-bad`` at two commits of release 1.2, beside those of the
unpatched testbench at commit 8b75247 (section Mutants). The first patched
run is at commit b2e76c2 (merged as 5ff3b3b). ``eco/ahb_slave.patch``
changed after it, at commit e1b913b, which ORs the drop bit into a register
read alone and never into a buffer read, and the second run is at commit
ee6602f, with that patch. The machine's load average was about 22 on its
15 cores during the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - testbench at 8b75247
     - patched at b2e76c2
     - patched at ee6602f
   * - ``drop_irq_cases``
     - not printed
     - 18
     - 18
   * - mutants caught
     - 30 of 30
     - 30 of 30
     - 30 of 30, and one further mutant proven equivalent
   * - control mutants caught
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 824 of 824
     - 834 of 834
     - 835 of 835
   * - branches covered
     - 341 of 341
     - 346 of 346
     - 348 of 348
   * - all runs (``rtl_simulation_s``)
     - 15.5 s
     - 16.3 s
     - 17.1 s

In release 1.2, ``make eco-patch-bad`` swapped the two terms of the
``irq`` line in a copy of ``ahb_slave.sv``
(``tests/cases/eco_ahb_slave_changed.patch``), as a later edit of ``rtl/``
might, and then applied the patches to that copy. It passed only when they
were refused with a failed hunk, as in both runs above (``Hunk #3
FAILED``). CI ran ``make eco-sources``, ``make
bench-trace_compressor_eco`` and ``make eco-patch-bad``, so a change of
``rtl/`` or ``tb/`` that a patch no longer fitted failed CI at once.

Limits
------

* The workload aims each field at a hit with a chance a little above 60%
  (70% for the address, 75% for the value), since the restarts at every
  segment in wrap mode clear the tables. The run requires at least 55% in
  the decoded window.
* The latency figures rest on ``WR_PTR`` moving at the edge of each buffer
  write. The buffer reads of the first six rounds confirm the data itself,
  but give only an upper bound, since such a read may have waited for the
  packer.
* Behind a restart, the pulse always reaches lane 0 in the same issue phase,
  since the segment's first item comes from lane 0 itself. It is the phase
  in which carrying the restart costs two cycles. In the other phase the
  input stage's RTL issues such a record as soon as one without contention,
  which the bench does not produce.
* The figures behind long markers rest on three records for the gap and one
  for drops. The record behind the drop marker also waits for the
  ``FIFO_DEPTH`` - 1 entries ahead of the marker, which its figure includes.
* The bench cannot check the order of items from different lanes within a
  cycle, which the specification leaves free.
* A resync restart waits behind a full FIFO only in the drain run, where
  ``CTRL.wrap`` is set after a full buffer has stopped the queue-mode
  packer (section Mutants). No run lets ``lane_enable`` fall while such a
  restart waits. The rule that a pending restart is written in the first
  free slot after that fall is covered by the enable run with a waiting
  start restart instead.
* The wrap-mode windows hold the newest seven to eight segments only, so
  the burst phase of the workload run decodes its last 1,000 cycles or so
  exactly and relies on the ``DROP`` registers for the rest.
