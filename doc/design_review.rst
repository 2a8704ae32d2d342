Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show,
each with its failing case. The first review found R1 to R10. A second
review of the fixed plan found R11 to R15. A third review, of the changes
made since (valid bits, wrap mode with segments and ``lane_restart``, the
130 um corridors, the 190 um east column and the budgets), found R16 to
R22. A fourth review, of the top floorplan that replaced the corridors with
a band of SRAMs between the north and south lanes, saw only the
requirements and the floorplan and found R23 to R28. The findings R29 to
R35 were raised against release 1.0 and are carried by release 1.1. The
findings R36 to R40 were raised against the drop interrupt of release 1.2,
R41 to R45 against the 150 MHz speed grade of release 1.3, and L1 to L5
against the power recovery of release 1.4, whose plan rows W1 to W17
(run record *Release 1.4*) stand in the table with them. Every fix
of the architecture below is carried by the Trace compressor
specification. R41 and R42 also limit how the 150 MHz grade's timing may
be closed, and the fixes of R43 to R45 stand in its sign-off
configurations, design files and run records.

Each row names the testbench run or flow run that covers it. A row's
coverage stands as planned until that run has passed. Where the reference
model's own cases (run by ``make model``) already exercise the stream side
of a fault, the status says so.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 15 15

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The packer wrote each record whole into two words. With the current
       word filled to bit 60, a 75-bit both-miss record needed three
       writes, the window never moved and the lane dropped every later
       record. Without the lock-up the window still moved only about
       64 to 71 bits a cycle against a demand of about 72.
     - high
     - A staging register of at least 64 + 4 x 93 bits, items split across
       words, up to two full words written a cycle to two different SRAMs,
       and the partial word written with bit masks in a free slot. Sustained
       capacity is 128 bits a cycle.
     - bench runs offsets and workload
     - the runs pass (commit e04e3ce)
   * - R2
     - In wrap mode the buffer wrapped every 910 cycles at full load. The
       oldest bits began mid-record, and the first hits surviving referred
       to entries set by overwritten records, so no decoder could read it.
     - high
     - Queue mode never overwrites unread words and stops the packer when
       full. Wrap mode moves ``RD_PTR`` by whole segments, ``SYNC`` gives
       the first item in a segment, and resync restarts let a decoder
       rebuild each lane's tables (see R11).
     - bench runs drain and workload
     - the runs pass (commit e04e3ce), and model case wrap_window passes
   * - R3
     - Under sustained overload every freed FIFO slot went to a drop marker
       and no record was accepted. Sent around the FIFO instead, the marker
       overtook 15 queued records and the decoder paired every later record
       with the wrong PC.
     - high
     - Each FIFO entry carries the count of records dropped just before it,
       and the encoder sends the drop marker just ahead of that record.
     - bench run overload
     - the runs pass (commit e04e3ce), and model case overload_burst passes
   * - R4
     - ``lane_enable`` fell with 16 records queued and rose 10 cycles
       later. The table clear wrote the single-port tables on the same
       edges as the draining accesses, an idle lane's re-enable left no
       mark in the stream, and a stale bypass register turned the first
       record into a false last-value hit.
     - high
     - No table clear. A restart clears the valid bits in one cycle in FIFO
       order and invalidates both bypass registers. A rising enable begins
       a start restart whose marker tells the decoder to reset the lane's
       tables, and records are refused until its entry is written.
     - bench run enable
     - the runs pass (commit e04e3ce), and model case restart passes
   * - R5
     - Core 0 stored a flag at cycle 100 behind 15 queued records and core
       1 loaded it at cycle 105 with an empty FIFO. Time deltas taken at
       the merge put the load 25 cycles before the store.
     - medium
     - Each record carries its gap since the lane's previous entry, counted
       at the trace port and kept in the FIFO. Long markers cover longer
       gaps, and restart markers carry the absolute trace time.
     - bench run timing
     - the runs pass (commit e04e3ce), and model case long_gap passes
   * - R6
     - A buffer read landed in the guard cycle before ``A_BIST_EN`` rose. A
       clear still running in a disabled lane reported the lane idle. After
       the buffer stopped full, disabled lanes could never drain, so BIST
       was refused until reset.
     - medium
     - BIST starts only with every lane disabled and idle, the packer empty
       and no buffer read in progress, and it refuses otherwise. Buffer
       reads get ERROR while BIST owns the macros. The flush lets disabled
       lanes drain without buffer room.
     - bench runs bist and contention, a testbench assertion of the guard rule
       on every macro
     - the runs pass (commit e04e3ce)
   * - R7
     - With a two-stage reset synchronizer, an AHB-Lite write in the first
       cycle after ``rst_n`` rose met address-phase registers still in
       reset, completed with OKAY and was lost.
     - medium
     - ``rst_n`` is released synchronously to ``clk`` like HRESETn and used
       without a synchronizer, so the slave leaves reset on the same edge as
       the master.
     - bench run reset
     - the runs pass (commit e04e3ce)
   * - R8
     - In an 860 um spine, the corridors beside the buffer SRAMs had 648
       vertical tracks. The trace buses of cores 1 and 2, two write ports,
       read data and BIST needed 542 of them over 600 to 850 um.
     - medium
     - The trace buses of cores 1 and 2 run in the channels between the
       spine and the north lanes, the packer's shift and mask stage sits in
       the SRAM pairs' pin channels, and the spine is about 940 um wide.
       The routed top showed that this was not enough: about 900 nets
       cross below the SRAM stack, 256 of them the SRAMs' data inputs, so
       the corridors are 130 um and the spine 1,044 um.
     - top global route with no overflow, the congestion map
     - global route ended 34 tracks over on edges with free tracks and
       detailed route was clean (run record Top clock tree and routing);
       the fix as planned failed with 6,633 over
   * - R9
     - With all pins on one edge and Metal3 blocked over each macro, only
       one of a lane's three stacked macros could face its logic. The
       shared channel's traffic had to leave through the 95 um east column
       at 74% of its tracks, and data out would have run 780 um to its
       register.
     - high
     - The stride table faces the north band, and the value history and
       difference tables face each other across an 80 um channel that holds
       the value predictor's datapath.
     - lane floorplan picture, lane global route with no overflow, placed
       timing of the data-out registers
     - the lane routed with no router violation and met timing at sign-off
       (run record Lane sign-off)
   * - R10
     - With every field hitting, two cores wrote 8-bit records into the
       same word on nine consecutive cycles, and a buffer read of that SRAM
       waited for all of them.
     - medium
     - After one cycle of waiting, the packer yields that SRAM's slot to
       the read, so a buffer read waits at most two cycles for the packer.
     - bench run contention
     - the runs pass (commit e04e3ce)
   * - R11
     - At the required throughput (72 bits a cycle in, at most 32 out over
       AHB-Lite) the queue-mode buffer fills within about 1,640 cycles, and
       every lane then drops.
     - high
     - Wrap mode, a circular buffer with segments, ``SYNC`` offsets and
       resync restarts, and valid bits in place of the 256-cycle clear.
     - bench runs workload and flush
     - the runs pass (commit e04e3ce), and model case wrap_window passes
   * - R12
     - A long stall overflows the 8-bit drop count and the 16-bit gap, so
       the decoder loses both the count and the time.
     - high
     - Long markers with a 40-bit drop count and a 40-bit gap.
     - bench run drain
     - the runs pass (commit e04e3ce), and model cases drops_over_255, long_stall and long_gap pass
   * - R13
     - A lane enabled while BIST runs starts with tables that no clear has
       reset.
     - high
     - ``lane_enable`` is held at 0 while BIST owns the macros, and rises
       with its start restart when BIST ends.
     - bench run enable
     - the runs pass (commit e04e3ce)
   * - R14
     - The restart marker's absolute time included its wait in the queue,
       so the decoder placed the lane's records late.
     - medium
     - The restart is stamped with the lane's own trace time counter when
       its entry is written.
     - bench run timing
     - the runs pass (commit e04e3ce), and model case restart passes
   * - R15
     - The flush discarded records of lanes that were still tracing.
     - medium
     - The flush discards only the outputs of disabled lanes, and a lane's
       enable cannot rise while the flush is set.
     - bench run flush
     - the runs pass (commit e04e3ce)
   * - R16
     - ``SYNC`` was kept for a segment number modulo 8 and written when the
       segment's first item entered the staging register. A wrap buffer
       frozen by clearing ``CTRL.wrap`` read ``SYNC`` 51 where segment 6
       started at bit 62, a full queue-mode buffer read 72 for segment 0,
       and live wrap mode was wrong about once a segment, so a decoder lost
       the whole window.
     - high
     - The offsets are kept for all 16 segments of the 11-bit pointer.
     - bench runs flush, drain and workload
     - fixed in the RTL (commit 613e4bb); the runs pass (commit 896c4e8)
   * - R17
     - ``RD_PTR`` and ``SYNC`` were two reads, between which the packer
       could move ``RD_PTR`` to the next segment, and a ``RD_PTR`` written
       inside a segment gave no defined start.
     - medium
     - A read of ``RD_PTR`` also returns the ``SYNC`` of the first segment
       that starts at or after it, and decoding starts at that segment.
     - bench runs contention and flush
     - fixed in the RTL (commit 613e4bb); the run passes (commit 896c4e8)
   * - R18
     - A resync restart that had waited took the next slot and dropped the
       record offered in it. Four cores sending 16 records on consecutive
       cycles and idling 16, two accesses a cycle in all, lost 14 records
       in 600 cycles of wrap mode with their FIFOs half empty.
     - high
     - A pending resync restart rides on the next accepted record's entry,
       and the encoder sends the restart marker just ahead of that record.
     - bench run workload, bursty phase
     - fixed in the RTL (commit 613e4bb); the run passes (commit 896c4e8)
   * - R19
     - A restart or a long marker pending when ``lane_enable`` fell was
       cleared, so 326 drops never reached the stream although ``DROP0``
       counted them.
     - medium
     - Pending markers stay pending after the fall until they are written.
     - bench run enable
     - fixed in the RTL (commit 613e4bb); the run passes (commit 896c4e8)
   * - R20
     - The interface said that a marker carries its slot's time and that
       every data record has a gap of at least 1, where a marker written on
       its own carries the next cycle's time and the record after it can
       have gap 0.
     - low
     - The interface follows the specification and the RTL.
     - bench runs workload, reset and timing
     - interface corrected (commit 613e4bb); the run passes (commit 896c4e8)
   * - R21
     - No test covered a difference-table write of an access issued just
       before a restart, which must not mark its entry valid.
     - low
     - The enable run restarts each lane behind bursts aimed at every
       difference and PC-hash entry.
     - bench run enable
     - the run passes and catches the mutant (commit 70e5aa7)
   * - R22
     - The corridors beside the buffer SRAMs leave strips without logic
       168 um wide between a north lane and an SRAM, against channels of at
       most 40 um, and set the spine's width over the whole die height,
       about 0.51 mm2 or 8% of the die.
     - medium
     - The buffer SRAMs leave the spine for a band between the north and
       south lanes, one facing pair at each side of the core, and the spine
       narrows to 250 um of logic. The die is 5,727,469 um2 against the
       goal of 5,850,000 um2.
     - targets (channels measured between every pair of facing lanes,
       SRAMs and port edges), floorplan check
     - fixed; the targets check fails on the floorplan of commit 333e819
       at 168.5 um and passes the new one at 38.4 um
   * - R23
     - Counted over the rows that the 10 um keep-outs leave, the placed lane
       fills 58.6% and not 55.6%, and a lane sized by that measure would
       break both area goals.
     - high
     - None. The plan defines utilization as the placed cells over the core
       less the macro footprints, and the area goals were derived from that
       measure at 56%.
     - targets (lane utilization)
     - not a fault; the measure is stated in the Trace compressor
       specification and the floorplan document
   * - R24
     - The floorplan's table of nets across the cuts gave the room on Metal2
       before the router's reserve, and gave Metal3 over the whole band
       although the SRAMs block it over 237.56 um of the band's height.
     - medium
     - The table gives the room after the reserve, and the global route's
       overflow per cut is the measure of fit.
     - top global route (overflow)
     - fixed in the floorplan document; 5 gcell edges over by 8 tracks, all
       with free tracks
   * - R25
     - The floorplan did not say how the 3% static drop is shared between
       a lane and the top, so each level could take all of it.
     - medium
     - A lane holds 2% and the top 1%, as the limits of each level give.
     - sign-off ir at both levels
     - stated in the floorplan document
   * - R26
     - With a pin channel of exactly 100 um the strips between a lane and an
       SRAM would be 39.12 um, and the document did not say whether the
       limit is measured between block edges or between rows.
     - low
     - The band is rounded to whole rows and the strips between a lane and
       an SRAM are ten rows, 37.8 um, with the pin channel taking the rest
       (102.64 um). Strips are measured from the block's edge to the first
       site where a cell may be placed.
     - targets (channels)
     - fixed in the floorplan document
   * - R27
     - The top's first synthesis had 2,724 registers against 2,533 scan
       flip-flops in its chains, and no document accounted for the
       difference.
     - low
     - None needed. The figure came from an earlier RTL. The current
       synthesis has 2,533 registers, all of them in the chains.
     - scan-shift, targets (scan)
     - the floorplan document gives the current count
   * - R28
     - No supply grid was named for the port rows above the north lanes or
       for the channels, where port and repair buffers stand.
     - low
     - Every row of the top has Metal1 rails, joined to the TopMetal1
       stripes that run over the rows outside the lanes.
     - sign-off grid and ir, the placement's supply check
     - stated in the floorplan document
   * - R29
     - Neither level has spare cells, so no fault found after tape-out
       could be mended in metal only.
     - medium
     - Both levels place spare inverters, NAND2, NOR2, 2-input muxes and
       plain flip-flops after the scan chains are stitched, about 1% of
       their cells on a regular grid, inputs tied low and outputs open. The
       clock, route and finish stages stop if a spare is lost.
     - the layout stages' spare check, ``ci-spares-bad``, whole sign-off
       runs
     - fixed; 160 spares a lane, 240 at the top
   * - R30
     - No level has decoupling cells, and the route scripts said that the
       kit's decap cells break the Metal1 spacing rule without showing it.
     - low
     - Decap cells fill the rows before detailed routing, so that the
       router routes round them, and plain fill cells take the gaps.
     - sign-off drc at both levels
     - fixed; decap after routing gave 0 DRC markers on the 1.0 lane, so
       the M1.b fault was not reproduced (run record *Spare and decap
       cells*), and decap before routing gave 0 at both levels of 1.1
   * - R31
     - The two surviving mutants, the top's ``gap_fits`` stuck at 1 and
       the lane's ``hash_bits`` without reset, are argued equivalent and
       not proven so.
     - medium
     - Each is proved equal to the original at the ports from reset with
       the equivalence checker, by a script that make runs and that fails
       on a mutant that is not equivalent.
     - ``mutant-proofs``, ``mutant-proofs-bad``, and for ``gap_fits``
       bench run drain
     - ``gap_fits`` closed: it is not equivalent, since it differs at the
       top's ports when a wrap-mode write restarts a lane as its FIFO frees
       its first slot after more than 65,535 cycles full, and from commit
       8b75247 the drain run produces that case and kills it (30 of 30
       mutants at the top). ``hash_bits`` stays open, with no answer from
       the checker in two attempts. See the verification document, section
       Mutants
   * - R32
     - The integration guide calls the block a hard block for the chip's
       top level, yet no abstract or timing model of it is handed off.
     - medium
     - ``make handoff`` writes the top's LEF and its Liberty view at the
       slow, typical and fast corners, each corner in a run of its own,
       and checks them as the lane's are.
     - ``handoff``, ``handoff-bad``
     - fixed
   * - R33
     - In ``make signoff`` the flat timing run prints "no comparison" for
       every mode, because the flow's final timing reports of each level
       are not made there.
     - low
     - The flat timing targets make both levels' final reports first, and
       a comparison that cannot be made fails.
     - ``flat-timing``, ``flat-timing-bad``
     - fixed
   * - R34
     - The plan gives the top's logic as 12,000 cells, and the RTL has
       18,177.
     - low
     - The plan is corrected to the measured figure, with the units that
       make it up.
     - ``unit-counts``
     - fixed in the floorplan document, section Cell counts
   * - R35
     - The top's own cells fill about a third of the rows open to them,
       and the die is priced per square millimetre.
     - medium
     - A narrower spine, three-row strips beside the band and narrower
       west and east margins take the top to 5,383,742 um2 at 1.60:1.
     - ``targets`` (outline at most 5,400,000 um2)
     - fixed; the targets check fails the outline of release 1.0
   * - R36
     - The drop-interrupt cases were planned as a thirteenth run of the
       patched testbench. The testbench already has the twelve runs that the
       sign-off allows, so its design check would refuse the bench.
     - medium
     - The cases go into the existing flush run of the patched testbench,
       which keeps twelve runs: ``IRQ_STATUS[2]`` set by a drop and by a
       discard, its clear, an event at the edge of the clear, a ``DROPn``
       write that leaves the bit, and ``irq`` with and without
       ``IRQ_ENABLE[2]``.
     - ``make bench-trace_compressor_eco`` (flush run of the patched
       testbench)
     - the runs pass in the whole run of release 1.2 (commit 9418b18)
   * - R37
     - ``irq`` and ``hrdata[2]`` are combinational outputs. A new term that
       drives the port past release 1.1's driver or its port buffer changes
       the port's timing, and a term on ``hrdata[2]`` that is not 0 during a
       buffer read sets bit 2 of the word read whenever the selected drop
       bit is 1.
     - high
     - Each new term joins as an OR behind release 1.1's driver of the
       output and ahead of its port buffer. The term of ``hrdata[2]`` is the
       bit of ``IRQ_STATUS`` or ``IRQ_ENABLE`` that the data phase's index
       selects, and it is 0 during a buffer read.
     - the patched testbench's case of buffer reads between reads of both
       drop bits at 1 and at 0 (``make bench-trace_compressor_eco``), and
       the equivalence of the ECO's netlist with the patched RTL's
       synthesis in the ECO's sign-off
     - the runs pass in the whole run of release 1.2 (commit 9418b18)
   * - R38
     - A new flip-flop hung on a clock leaf that already has 8 sinks gives
       that leaf 9, over the fanout limit of 8 that the tree was built to.
       One hung on the branch to the lanes' clock pins is clocked early by
       the lane's insertion delay (1.299 to 1.442 ns in the targets check of
       release 1.1), against the top's port registers at 1.963 to 2.116 ns.
     - high
     - Each new flip-flop goes on a leaf of the top's register tree that has
       at most 7 sinks and whose arrival lies inside the port registers'
       window.
     - ``build/trace_compressor_eco/reports/eco_clock.rpt``, and the
       clocks and electrical checks of the ECO's sign-off
     - the runs pass in the whole run of release 1.2 (commit 9418b18)
   * - R39
     - Release 1.1's flush run discarded only data records, so a marker's
       discard and its count were never tested. The interface said that a
       discarded marker adds nothing to ``DROPn`` and that the counters stop
       at 0xFFFF_FFFF, where the RTL counts every discarded output and
       wraps.
     - medium
     - The interface follows the specification and the RTL. The flush run
       discards a marker of a disabled lane and checks its count, and the
       patched testbench checks that the discard sets ``IRQ_STATUS[2]``.
     - ``make bench-trace_compressor`` (release 1.1's flush run with a
       marker discard), ``make bench-trace_compressor_eco``
     - interface corrected (commit 89d32d1); the runs pass in the whole run
       of release 1.2 (commit 9418b18)
   * - R40
     - A comparison of the ECO's GDS with release 1.1's that does not name
       the layers allowed to differ passes a moved cell or an NWell change
       as a metal-only change.
     - medium
     - The XOR names the layers that may differ, Metal1 to TopMetal2 with
       their drawing, pin, text and fill purposes and the vias between them
       with their drawing purpose, the only one that the kit gives them, and
       fails on a difference on any other layer.
     - ``make masks``, ``make masks-bad-moved``, ``make masks-bad-nwell``
     - the runs pass in the whole run of release 1.2 (commit 9418b18)
   * - R41
     - The specification's latency bound is 12 cycles at the worst bit
       offset, and release 1.2 measures 12. The bounds behind a restart
       marker and a long marker for the gap (13 and 12 cycles) equal the
       measured figures too. A record behind a long marker for drops has
       no fixed bound; the latency run's traffic gives 38 cycles, and the
       run holds that figure. A register added
       to the lane's read-predict-update loop, at an SRAM capture, on the
       record buses or in the packer's ring (about -0.59 ns at 6.666 ns,
       taken from release 1.2's slack less 0.852 ns) breaks these bounds,
       and a third cycle in the loop breaks the specification's throughput
       of two accesses a cycle. The lane's chains hold 3,901 flip-flops of
       8 x 500, so a lane can take at most 99 more.
     - high
     - The 150 MHz grade keeps every cycle of the trace path. Its paths are
       closed by moving logic across existing registers, precomputing,
       duplicating registers off the trace path, placement, buffering,
       sizing and the clock tree, and every added flip-flop fits the
       existing chains.
     - the testbench's latency, throughput and marker figures, and the
       scan targets, at both grades
     - the runs pass in the recording runs at commit 7427276: latency 12,
       throughput 2.000 with none dropped, markers 13, 12 and 38 cycles at
       both grades (38, behind a long marker for drops, is the run's figure
       and not a bound); each level keeps 8 chains of at most 488 flip-flops;
       the release run at commit 004e727 passes
   * - R42
     - The port budgets count from the mean clock arrival at the top's
       registers, so the top's insertion delay of about 2.0 ns is not
       charged to ``hrdata``, and a shorter clock tree gains nothing. A
       wait state fails the testbench, since register accesses have none
       and buffer reads two to four, and the latency run counts them. The
       path from ``u_buffer.read_sram`` and the register multiplexer to the
       south pins takes about 4.07 ns against a window of 3.441 ns
       (6.666 - 0.225 - 3.0).
     - high
     - The path's length is the cause. No wait state is added and the
       clock tree is not shortened for it. The path is closed by
       placement, buffering, sizing and duplicated selects, with planned
       skew only inside the clocks check's 500 ps window at the port
       registers. The specification's AHB-Lite output budget of 3.0 ns
       stays.
     - ``trace_compressor_150`` timing, flat timing at 6.666 ns
     - the runs pass in the recording runs at commit 7427276: the top's
       150 MHz setup +0.216 ns, flat +0.079 ns, ``hrdata`` +0.133 ns with
       no wait state added; the release run at commit 004e727 passes
   * - R43
     - The sign-off's levels check accepts a run of the lane under the
       build folder on the same GDS and RTL, and the 133 MHz run of
       ``trace_lane`` is one. The top is timed on the lane's Liberty views,
       so ``trace_compressor_150`` could pass while ``trace_lane_150``
       fails.
     - high
     - The lane's macro in ``trace_compressor_150`` names the report of
       ``trace_lane_150``, and the lane's 150 MHz run is made first.
     - the levels check of ``trace_compressor_150``, whose lane macro names
       ``build/signoff/trace_lane_150/report.json``
     - the levels check of ``trace_compressor_150`` passed on
       ``trace_lane_150``'s report in the recording runs at commit 7427276;
       the release run at commit 004e727 passes
   * - R44
     - The testbench takes its clock period from the design file, and the
       power analysis takes its activity from that workload. With the
       133 MHz design files, the 150 MHz configurations would run the
       testbench, power and IR drop at 7.518 ns, about 13% low on the
       dynamic part, and still pass.
     - medium
     - ``designs/trace_lane_150.json`` and
       ``designs/trace_compressor_150.json`` give the period and target at
       6.666 ns, with the same files as the 133 MHz design files.
     - the power and IR figures of the 150 MHz runs, from
       ``designs/*_150.json`` with period 6.666, against the 133 MHz runs
       of the same layout
     - at 150 MHz the lane reads 25.58 mW and the top 137.56 mW with IR
       drop 0.202%, against 22.68 mW, 121.98 mW and 0.179% at 133 MHz, in
       the recording runs at commit 7427276; the release run at commit 004e727 passes
   * - R45
     - The sign-off's record check compares each configuration with
       ``runs/signoff.csv``. The file has no rows for the two 150 MHz
       configurations, the 133 MHz rows move with the new RTL and layout,
       the rows of the ECO's top are retired, and CI cannot record, so the
       release run would fail the check.
     - medium
     - On the final commit all four configurations run with ``--record``,
       and ``runs/signoff.csv`` is committed before the release run from a
       clean checkout.
     - the record check of the release run, after ``--record`` runs of all
       four configurations
     - the recording runs at commit 7427276 wrote ``runs/signoff.csv``,
       and the record check of the release run at commit 004e727 passes
   * - W1
     - The lane's 512 valid bits in ``table_clear`` are clocked at every
       edge and hold at all but a few: 3.175 mW a lane of held clock-pin
       power at 150 MHz.
     - power, plan row
     - A clock gate for each group of 16, opened by a clear or a write into
       the group, and kept open until the first edge after reset.
     - ``make gating-lane`` (equality with an ungated copy in every cycle),
       ``gating-lane-bad``, ``make power-breakdown``
     - made at b5a6a9e; the group's power fell from 3.220 to 0.078 mW a lane
       in the release run at commit b9db6ee, where ``gating-lane`` passed
   * - W2
     - The lane's SRAM read-data registers load at every edge for the
       memory test and hold at 93 to 94% of them (1.000 mW a lane).
     - power, plan row
     - Load at the edge after each read of the macro, functional or BIST.
     - ``gating-lane``, the ``bist`` and ``bist_fault`` runs, the gate-level
       march at 6.666 and 7.518 ns (finding L1)
     - made at b5a6a9e; 1.252 to 0.483 mW a lane; see L1 for the memory
       test
   * - W3
     - Bits 39 to 8 of ``drop_count``, ``gap_count`` and ``trace_time`` are
       clocked at every edge (0.712 mW a lane held).
     - power, plan row
     - A gate for the upper bits, opened by a carry out of the low byte or a
       reload while they are nonzero.
     - ``gating-lane``
     - made at b5a6a9e; 0.791 to 0.184 mW a lane
   * - W4
     - The lane's 4,186 repair buffers take 1.657 mW; hold repair into the
       SRAMs is 84 of them.
     - power, plan row
     - none; the lane's setup margin at 150 MHz is too thin to spend
       (finding L3)
     - ``make power-breakdown``'s repair table
     - open by choice: 1.565 mW and 4,030 cells in release 1.4
   * - W5
     - A third of the difference table's writes store the word that the
       macro holds.
     - power, plan row
     - Drop ``A_WEN`` and ``A_MEN`` for such a write, judged against the
       word read from the macro.
     - the checker of ``gating-lane`` that asserts the held word at each
       skipped write, ``gating-lane-bad``'s second case, ``make
       power-accesses`` (finding L2)
     - made at a2fa4a0; lane 0's difference writes fell from 7,048 to 4,901
       and its macro from 2.380 to 1.740 mW
   * - W6
     - Reads whose data no output uses: 2,328 of the stride and history
       port's 7,048 and 5,303 of the difference table's.
     - power, plan row
     - none in release 1.4; skipping them moves the bypass comparison and
       the valid-bit lookup into the enable's cycle
     - ``make power-accesses``
     - open: counts unchanged
   * - W7
     - The top's 9,644 repair cells take 8.317 mW, 6.42 mW of it on their
       wires.
     - power, plan row
     - Fewer repair buffers, with the 0.6 ns slew limit and the dont-use
       list kept on the packer's nets to the SRAMs.
     - sign-off's timing at 6.666 ns on each trial (finding L3)
     - open: both trials missed setup at 6.666 ns (run record *Release
       1.4*) and were dropped; 8.286 mW and 9,318 cells in release 1.4
   * - W8 to W14
     - The top's ring slots, item registers, buffer ``data_out``, drop
       counters, sync table, partial masks and BIST command registers are
       clocked at every edge and hold at most of them (8.65 mW held).
     - power, plan row
     - A gate for each group, from flip-flop enables, open through reset.
     - ``make gating-top`` and ``gating-top-bad``; for ``data_out`` also
       the ``bist`` and ``bist_fault`` runs and the gate-level march
     - made at 27492b5 and 5e7da10; the groups' power fell from 10.07 to
       2.89 mW, ``gating-top`` passed in the release run at commit b9db6ee
   * - W15
     - A third of the stride table's writes store the word held, but it
       shares its enable with the history table.
     - power, plan row
     - none in release 1.4
     - ``make power-accesses``
     - open: counts unchanged
   * - W16
     - The clock tree toggles down to every clock pin: 4.221 mW a lane and
       5.806 mW at the top.
     - power, plan row
     - the gates of W1 to W3 and W8 to W14
     - ``make power-breakdown``
     - 2.945 mW a lane and 3.267 mW at the top
   * - W17
     - The accesses that the function needs.
     - power, plan row
     - none: the floor of the macros' power
     - ``make power-accesses``
     - stride and history macros and the buffer's unchanged
   * - L1
     - Gating the SRAM read-data registers shuts them in ``bist``, where
       ``test_mode`` is 0, and all 16 flags fail.
     - high
     - Each gate in front of such a register opens at the edge after every
       read of its macro, functional or BIST (W2, W10).
     - the ``bist`` and ``bist_fault`` runs and the gate-level march at
       6.666 and 7.518 ns after every gating change
     - closed in the release run at commit b9db6ee: ``bist`` and
       ``bist_fault`` passed on the RTL and, from four start states each, on
       the synthesized and final netlists at both grades, ``gating-lane``
       and ``gating-top`` ran them at both periods, and the gate-level march
       passed with 16 of 16 macros at 6.666 and 7.518 ns
   * - L2
     - The SRAM savings were overstated: the stride and history words
       change at every record, and the check values the macros at about
       half their per-access energy.
     - high
     - Each SRAM row takes its saving from the check's figures and shows its
       access count falling.
     - ``make power-breakdown``'s access counts per macro before and after,
       beside the check's mW
     - closed: only the difference table changed (W5), with its writes
       7,048 to 4,901 and 2.380 to 1.740 mW, against 4.59 mW by the
       per-access energies
   * - L3
     - Repair judged on the flow's timing spends margin that sign-off lacks.
     - medium
     - Every removal judged on sign-off's timing at 6.666 ns, with the slew
       limit and dont-use list kept on the packer's nets to the SRAMs.
     - sign-off's timing group at 6.666 ns on each candidate
     - closed: both W7 trials were judged by sign-off and dropped; no
       downsizing was made
   * - L4
     - A missed power goal would leave the 150 MHz configurations open, and
       the release run demands SIGNOFF PASS.
     - high
     - On a missed goal, the 150 MHz configurations end OPEN on the goal
       alone, with both 133 MHz configurations passing.
     - the release run's verdicts
     - not needed: both 150 MHz goals were met (19.283 mW and
       102.706 mW), and the release run at commit b9db6ee gave SIGNOFF PASS
       for all four configurations
   * - L5
     - The 133 MHz top can count the 150 MHz lanes' power.
     - medium
     - The lane macro of ``trace_compressor.toml`` names
       ``build/signoff/trace_lane/report.json`` (commit e08321d).
     - the record check of ``trace_compressor``
     - closed: in the release run at commit b9db6ee,
       ``trace_compressor`` counted each lane at the 17.10 mW of
       ``trace_lane``'s run, and ``runs/signoff.csv`` holds 91.078 mW; the
       check run at commit 88e1230, without ``--record``, passed
       ``trace_compressor``'s record check (25 of 25 items) at the same
       91.078 mW

The review of the 150 MHz grade also made five lesser remarks. At the slow
corner the SRAM's setup is negative on ``A_ADDR``, ``A_DIN`` and ``A_BM``
and up to about 1 ns on ``A_WEN`` and ``A_MEN``, while its hold on
``A_ADDR``, ``A_DIN`` and ``A_BM`` is 0.7 to 1.4 ns, a minimum delay into
the macros that upsizing for setup must keep. The top's timing ECO is to
take the place of the metal-only ECO in ``flow/trace_compressor/eco.tcl``,
and the metal-only ECO stays at release 1.2's commit 9418b18. The lane's
reset recovery may be an artifact of its ``rst_n`` budget, which must be
derived again before any logic is changed for it. One layout has one set of timing models, so the 150 MHz grade
adds constraints and budgets and no second copy of the Liberty views. The
testbench's pending list keeps its one row ``*``, since SIGNOFF PASS, which
the release needs, already excludes open items.

The review of release 1.4 made five lesser remarks. No idle cycle has
``A_MEN`` high, since it equals ``A_WEN`` or ``A_REN`` in the lanes and the
buffer, so no row is made for it. A skipped difference write is judged
against the word read from the macro and its valid bit, never against the
bypass, since a clear flips only the epochs (W5, and the held-word check of
``gating-lane``). The top's instance table is written before the lanes'
power is added, so the breakdown takes the lanes from the lane run that
the top names and checks that its parts add up to ``power_mw``. Power is
energy over the run's length, so the workload keeps its 26,026 cycles and
the figures give ``workload_energy_nj`` beside ``power_mw``. The enables of
the packer's ring gates come from flip-flops and short decodes, not from
the item start adder, since an enable is timed against the gate's earlier
clock (W8).
