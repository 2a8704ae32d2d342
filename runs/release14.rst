Release 1.4
===========

Release 1.4 cuts the power of the workload run at 150 MHz with release
1.3's function, outline, pins and both speed grades kept. Every figure of
power in this record is the power check's ``power_mw`` on the ``workload``
run of the locked testbench (26,026 cycles), whole, at the typical corner,
and the top's figure counts the four lanes by their own run at the same
grade.

Power of release 1.3
--------------------

Release 1.3's databases were rebuilt from commit 004e727 in a checkout of
their own with an empty build folder (``make lane-views top-final``). Its
copy of ``signoff/trace_compressor.toml`` was given the lane report key of
release 1.4, so that the 133 MHz top counted the 133 MHz lanes. There, the
sign-off ran whole on ``trace_lane_150`` and ``trace_lane`` (both SIGNOFF
PASS but for the lock check, which that checkout cannot reach), and
``--only power`` on both tops, each into a folder of its own. ``make
power-breakdown``'s script (``verify/power/breakdown.py``) of this release
then read those runs, and the testbench with the access monitor
(``verify/power/access_monitor.sv``) counted each macro's operations on
release 1.3's RTL. The rebuilt databases gave release 1.3's recorded
figures again: lane 25.577 mW at 150 MHz and 22.680 mW at 133 MHz, and
the top 137.562 mW with its lanes at 150 MHz.

The script splits each flip-flop's internal power between its clock pin,
from the typical Liberty's clock-pin energy at the run's clock slew and the
pin's toggles, and its data side, which takes the rest. The clock tree is
every cell named by the tree builder and every cell that drives a clock pin
through buffers, inverters and clock gates. Repair buffers are told apart by
the names that each repair gives and by the first stage netlist that holds
them. Each run's parts add up to its ``power_mw`` within 0.000002 mW.

The breakdowns and access counts of both releases at both grades are
committed as ``make power-breakdown`` and ``make power-accesses`` wrote
them, in ``runs/release14_power/release13`` (from the runs above) and
``runs/release14_power/release14`` (from the release run below).

.. code-block:: text

   release 1.3, trace_lane_150, power by kind (mW)
   SRAM macros              3   7.1393
   clock tree             739   4.2212
   clock gates             33   0.1242
   register clock pins   3901   7.2085
   register data side    3901   3.9414
   combinational logic   7968   1.2739
   repair buffers        4186   1.6565
   decap cells (leakage)        0.0121
   total                       25.5770   (leakage 0.0173 in all)

.. code-block:: text

   release 1.3, trace_compressor_150, power by kind (mW)
   hardened lanes           4 102.3080   (4 x 25.577, from the lane's run)
   SRAM macros              4   4.4648
   clock tree             517   5.8056
   clock gates              8   0.0353
   register clock pins   2670  11.4273
   register data side    2670   2.1543
   combinational logic  15502   3.0215
   repair buffers        9644   8.3171
   decap cells (leakage)        0.0280
   total                      137.5620   (the top's own part 35.254)

The lane's register groups that held their value at most clocked edges,
and the macros' operations, in lane 0 of the workload run (the other lanes
give counts within 4%):

.. code-block:: text

   register                       flops  clock pin mW  held share  held mW
   u_clear.hash_bits                256        1.6338       1.000   1.6336
   u_clear.difference_bits          256        1.5433       0.999   1.5412
   u_stride.stride_entry_read        64        0.3605       0.943   0.3420
   u_value.history_entry_read        64        0.3548       0.936   0.3343
   u_value.difference_entry_read     64        0.3478       0.931   0.3241
   u_input.drop_count                40        0.2554       1.000   0.2554
   u_input.entry_time                40        0.2361       0.986   0.2334
   u_input.gap_count                 40        0.2405       0.954   0.2315
   u_input.trace_time                40        0.2345       0.950   0.2249

   macro              enabled  reads  writes  held writes  unused reads  of them bypassed   mW
   u_stride_sram        14096   7048    7048         2352          2328              1788  2.372
   u_history_sram       14096   7048    7048          483          2328              1788  2.387
   u_difference_sram    14096   7048    7048         2415          5303               493  2.380
   u_buffer.u_sram0-3  6663 to 6698  978 to 980  5685 to 5718  34 to 48  0  0  1.103 to 1.139

The top's register groups that held their value at most clocked edges:

.. code-block:: text

   register                     flops  clock pin mW  held share  held mW
   u_packer.ring                  512        3.1030       0.920   2.8550
   u_merge.item_data              372        2.1178       0.932   1.9808
   u_buffer.data_out              256        1.3299       0.991   1.3174
   u_ahb.drop_count               128        0.8235       1.000   0.8235
   u_packer.sync_table            128        0.7091       1.000   0.7090
   u_packer.partial_mask_east      64        0.3337       0.898   0.3010
   u_packer.partial_mask_west      64        0.3337       0.898   0.3009
   u_mbist.bist_addr               40        0.2581       1.000   0.2581
   u_mbist.cycles                  16        0.1031       1.000   0.1031

A held write stores the word that the macro already holds at that address.
An unused read is one whose data no output uses: the bypass gives the
word instead, or the entry is not valid and reads as zero. The stride and
value history tables share one port, so their reads are the same.

The plan
--------

Each row is one cause, with its power at 150 MHz in release 1.3 from the
breakdown above, per lane for the lane's rows. The expected saving is the
held power of the registers that a gate would stop, or the macros' share of
the accesses that would go.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 14 12

   * - row
     - mW at 150 MHz
     - cause
     - planned fix
     - expected saving
     - measured
   * - W1
     - 3.175 a lane
     - ``table_clear``'s 512 valid bits are clocked at every edge and
       changed at 41 of 26,031 (held share 0.999 to 1.000).
     - A clock gate for each group of 16 bits, opened by a clear or by a
       write into the group.
     - about 3.1 mW a lane
     - 3.220 to 0.078 mW a lane for the 512 flip-flops (clock pins 3.177 to 0.070)
   * - W2
     - 1.000 a lane
     - ``stride_entry_read``, ``history_entry_read`` and
       ``difference_entry_read`` load at every edge for the memory test and
       hold at 93 to 94% of edges.
     - A gate opened at the edge after each read of the macro, functional
       or BIST, from a flag taken at the macro's pins (finding L1).
     - about 0.9 mW a lane
     - 1.252 to 0.483 mW a lane
   * - W3
     - 0.712 a lane
     - The 40-bit ``drop_count``, ``gap_count`` and ``trace_time`` clock all
       bits at every edge; bits 39 to 8 change at a carry out of the low
       byte or a reload.
     - A gate for bits 39 to 8 of each, opened by the carry or a reload
       while they are nonzero.
     - about 0.55 mW a lane
     - 0.791 to 0.184 mW a lane
   * - W4
     - 1.657 a lane
     - 4,186 repair buffers: 2,799 from timing-driven placement's design
       repair (0.829 mW), 779 setup (0.372), 289 design repair (0.261),
       232 port buffers (0.187) and 84 hold (0.008).
     - None. Hold repair into the SRAM inputs is 84 cells, not the bulk,
       and the lane's setup margin at 150 MHz was +0.079 ns (finding L3).
     - none
     - 1.657 to 1.565 mW a lane, 4,186 to 4,030 cells; hold repair 84 to 66 cells
   * - W5
     - 2.380 a lane (difference macro)
     - 2,415 of the difference table's 7,048 writes store the word the
       macro holds: candidate 0 hit, or an invalid entry read as zero is
       written with zero candidates.
     - Drop ``A_WEN`` and ``A_MEN`` for such a write, judged against the
       word read from the macro, never the bypass, from a flag registered
       with the stage-6 data.
     - a third of the macro's writes, about 0.5 mW a lane by the check's
       weighting
     - difference macro 2.380 to 1.740 mW a lane; 7,048 to 4,901 writes and 14,096 to 11,949 enabled cycles in lane 0; 268 held writes left, where candidate 0 missed
   * - W6
     - part of the three lane macros' 7.139
     - Reads whose data no output uses: 2,328 on the shared stride and
       history port (1,788 bypassed, 540 of invalid entries) and 5,303 on
       the difference table (493 bypassed, 4,810 of invalid entries).
     - Skip the read when the bypass or the valid bit is known a cycle
       ahead. It moves the index comparison and the 256-entry valid-bit
       lookup into the enable's cycle, against ``A_MEN``'s setup of up to
       about 1 ns at the slow corner.
     - up to about 1 mW a lane by the check's weighting
     - not made; counts unchanged
   * - W7
     - 8.317 at the top
     - 9,644 repair cells at the top: timing-driven placement's design
       repair 5,372 (4.417 mW), setup 2,892 (2.882), design repair 697
       (0.503), port buffers 307 (0.360) and hold 376 (0.155). 6.42 mW of the 8.32 is their
       wires' switching.
     - Let the top's placement keep fewer of its own repair buffers, or
       apply the 0.6 ns slew limit only on the packer's nets to the SRAMs
       (finding L3).
     - 1 to 3 mW
     - not made after two trials (below); 8.317 to 8.286 mW, 9,644 to 9,318 cells
   * - W8
     - 2.855 at the top
     - The packer's eight 64-bit ring slots are clocked at every edge.
     - A gate a slot, opened by the item slots that can reach it or a whole
       word written from it.
     - about 2.6 mW
     - 3.555 to 1.333 mW
   * - W9
     - 1.981 at the top
     - The merge's item registers are clocked at every edge.
     - A gate opened by a head load.
     - about 1.8 mW
     - 2.441 to 0.971 mW
   * - W10
     - 1.317 at the top
     - The buffer's 256-bit ``data_out`` loads at every edge for the memory
       test.
     - A gate opened at the edge after each read of its SRAM, functional or
       BIST (finding L1).
     - about 1.2 mW
     - 1.378 to 0.084 mW
   * - W11
     - 0.824 at the top
     - The drop counters are clocked at every edge.
     - A gate opened by a drop, a discard or a write to the counter.
     - about 0.8 mW
     - 0.824 mW to under the breakdown's listing; ``u_ahb`` 1.222 to 0.417 mW
   * - W12
     - 0.709 at the top
     - The sync table is clocked at every edge.
     - A gate opened by a segment write.
     - about 0.7 mW
     - 0.709 to 0.010 mW
   * - W13
     - 0.602 at the top
     - The two 64-bit partial masks are clocked at every edge.
     - A gate opened when the ring end moves within its word.
     - about 0.55 mW
     - 0.798 to 0.382 mW
   * - W14
     - 0.361 at the top
     - The BIST command registers are clocked at every edge.
     - A gate opened while the controller owns the macros.
     - about 0.35 mW
     - 0.363 to 0.105 mW; ``u_mbist.cycles`` stays clocked
   * - W15
     - part of the stride macro's 2.372 a lane
     - 2,352 of the stride table's 7,048 writes store the word held, but
       the stride and history tables share one enable, and only 483 of the
       history table's writes are held.
     - None in this release: skipping them needs an enable of the stride
       macro's own, a change of the shared port.
     - up to about 0.4 mW a lane by the check's weighting
     - not made; counts unchanged
   * - W16
     - 4.22 a lane, 5.81 at the top
     - The clock tree toggles at every edge down to each register's clock
       pin.
     - None of its own: each gate of W1 to W3 and W8 to W14 stops the tree
       below it.
     - follows the gates
     - tree 4.221 to 2.945 mW a lane and 5.806 to 3.267 mW at the top; the gates themselves 0.124 to 0.235 and 0.035 to 0.147 mW
   * - W17
     - lane macros 7.139, buffer macros 4.465
     - The accesses that the function needs: every record reads and writes
       the stride and history words, which change, and the buffer writes
       each word it fills.
     - None; this is the floor of the macros' power.
     - none
     - unchanged: stride and history macros 2.372 and 2.387 mW a lane, buffer macros 4.465 mW

Release 1.3's leakage (0.017 mW a lane, 0.10 mW at the top with its lanes)
and its spare, tie and fill cells take no dynamic power, so they make no
row.

Changes
-------

Each change names its row. The RTL changes keep every output equal in every
cycle. ``verify/gating/lane_checks.sv`` and ``verify/gating/top_checks.sv``
bind an ungated copy of each gated register, and an assertion compares the
two at every edge; ``make gating-lane`` and ``make gating-top`` run every
test of the locked testbench with them bound in, the memory tests at both
periods, and ``gating-lane-bad`` and ``gating-top-bad`` (in CI) break each
one with a patch of a copy of the RTL and expect its message.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - rows
     - commit
     - change
   * - W1, W2, W3
     - b5a6a9e
     - The lane's valid bits in groups of 16 behind a gate each; the SRAM
       read-data registers loaded at the edge after each read of their
       macro, functional or BIST; bits 39 to 8 of the three counters behind
       a gate. A flag keeps the new gates open until the first edge after
       reset, so that a simulation that starts in reset resets the gated
       bits.
   * - W8 to W14
     - 27492b5, 5e7da10
     - The top's ring slots, item registers, buffer ``data_out``, drop
       counters, sync table, partial masks and BIST commands behind gates
       whose enables come from flip-flops or short decodes, never from the
       placed-item OR. ``top_checks.sv`` also asserts that the partial masks
       equal the decode of ``ring_end`` in every cycle (P4) and that the
       register read merged into ``hrdata`` is zero in every data phase of a
       buffer read (P5). 5e7da10 opens these gates through reset as in the
       lane: with a random start state they had kept their start values.
   * - W5
     - a2fa4a0
     - The difference table skips a write that would store the word that
       the macro holds. A bound checker asserts at each skipped write that
       the macro holds that word.
   * - (flow)
     - ecfcd7d
     - With the valid bits behind gates, global routing read -0.264 ns on
       ``rst_n`` to their ``RESET_B``, through buffers that repair had sized
       for slew and load alone. Every buffer and inverter on ``rst_n``'s
       fanout tree is now at least ``sg13g2_buf_8`` or ``inv_8`` after the
       clock and route stages' repairs: +0.271 ns at global route.
   * - (flow)
     - c632a51
     - With the ring slots behind gates, placement put 162 ring flip-flops
       into the east pin channel, and global routing stopped with
       congestion (706 nets across 466 tracks at the channel's mouth). Soft
       blockages now cover each pin channel between the rows of output
       registers at its SRAMs: +0.291 ns at global route.
   * - (flow)
     - fd01d65
     - Sign-off read ``trace_addr[17]`` to ``u_input.sample_address[17]`` at
       -0.018 ns at 6.666 ns, where the flow read +0.060 ns. The lane's ECO
       stage now repairs to a setup margin of 0.15 ns and trades a hold
       delay cell in front of such an endpoint for the next faster one
       where the endpoint keeps 0.1 ns of hold: the flow's setup went to
       +0.101 ns.
   * - (flow)
     - b5b0550
     - ``make handoff`` found 219 of the lane's 240 pins moved from release
       1.3's places: the pin placer follows the netlist. The lane's
       floorplan now places every signal pin from release 1.3's abstract,
       and ``lane-pins`` finds all 240 equal. The sign-off then read the
       lane's setup at +0.209 ns at 6.666 ns.
   * - (flow)
     - b9db6ee
     - With the lane's pins back, flat timing read ``hrdata[21]`` at
       -0.023 ns at 6.666 ns (3 endpoints), where the top alone read
       +0.115 ns: flat timing counts the output budget from the mean
       arrival over the lanes' registers too, 0.18 ns before the top's
       own. The top's ECO stage gives ``hrdata`` 0.25 ns beyond its budget
       for its repair (250 cells resized, 5 added): flat +0.159 ns.

Tried and not kept
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - trial
     - result
     - what followed
   * - W7: the top's global placement without its own timing-driven design
       repair, leaving slew and load to the repairs after it
     - -0.378 ns after placement
     - dropped
   * - W7: the top's slew limit of 1.0 ns outside the packer's nets to the
       SRAMs, 0.6 ns kept on those nets
     - sign-off -0.146 ns on ``data_out[229]`` to ``hrdata[5]``, where a
       port buffer was lost
     - dropped; the top's repairs stay as in release 1.3
   * - taking the gated clock pins off their gates during the top's global
       placement, for the pin-channel congestion
     - 666 nets still at the east channel's mouth
     - the soft blockages of c632a51

The measured column gives each group's register power, clock pin and data
side together, in release 1.3 and in release 1.4 at 150 MHz, from the
breakdowns of the release run below, and for the macros the access
counts of ``make power-accesses``.

First recording runs
--------------------

At commit 1a50658, in a working checkout built from empty by ``make
lane-views top-final``, each configuration ran whole with ``--record``, the
lanes' first, and wrote ``runs/signoff.csv`` (committed at 7af9960):

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record

   goals of trace_compressor_150: power_mw 101.66 (at most 123.8), bench_accesses_per_cycle 2,
   bench_dropped 0, bench_latency_cycles 12, bench_bist_cycles 2570, bench_drop_irq_cases 19,
   die_area_um2 5.3837e+06 (at most 5.4e+06)

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - energy (nJ)
     - IR drop
   * - ``trace_lane_150``
     - +0.028
     - +0.085
     - 19.017 (goal at most 23.0)
     - 3,299.9
     - 0.064%
   * - ``trace_lane``
     - +0.595
     - +0.085
     - 16.863
     - 3,300.2
     - 0.057%
   * - ``trace_compressor_150``
     - +0.228
     - +0.101
     - 101.661 with the lanes (goal at most 123.8)
     - 17,640.6
     - 0.092%
   * - ``trace_compressor``
     - +1.080
     - +0.101
     - 90.151 with the lanes
     - 17,642.9
     - 0.081%

These runs' layout was not released. ``make handoff`` then found 219 of
the lane's 240 pins moved from release 1.3's, and after the fix flat
timing found the ``hrdata`` paths short (changes b5b0550 and b9db6ee
above). Their figures stand here as they were made, and their breakdowns
were replaced by the release run's.

Release run
-----------

A clean clone of commit b9db6ee with an empty build folder ran ``make
signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` once, so that the same
run made the records of the final commit. It built both levels from the
sources and ended with rc=0 in 98 minutes. It wrote the committed
``runs/signoff.csv``; its record check was therefore not applied.

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   goals: trace_lane_150 power_mw 19.283 (at most 23); trace_compressor_150 power_mw 102.71 (at most 123.8)
   flat timing: 24 passed, 0 failed        (each of the four flat runs, both periods)
   PASS gate bist march at 6.666 ns: bist_cycles 2570, 16 of 16 macros pass
   PASS gate bist march at 7.518 ns: bist_cycles 2570, 16 of 16 macros pass
   signoff-scripts: every own script passed
   signoff: every configuration and every own script passed

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - energy (nJ)
     - IR drop
   * - ``trace_lane_150``
     - +0.209
     - +0.087
     - 19.283 (goal at most 23.0)
     - 3,346.0
     - 0.076%
   * - ``trace_lane``
     - +0.441
     - +0.087
     - 17.099
     - 3,346.4
     - 0.068%
   * - ``trace_compressor_150``
     - +0.309
     - +0.091
     - 102.706 with the lanes (goal at most 123.8)
     - 17,822.0
     - 0.095%
   * - ``trace_compressor``
     - +1.161
     - +0.091
     - 91.078 with the lanes
     - 17,824.3
     - 0.085%

The bench figures are release 1.3's at both grades: latency 12 cycles,
markers 13, 12 and 38 cycles, 2.000 accesses a cycle with none dropped,
BIST 2,570 cycles, 19 drop-interrupt cases and 26,026 cycles on the
workload run. In the same checkout ``make path-classes``, ``make handoff``
(28 views, 575 top pins and 240 lane pins equal to their references) and
``make handoff-docs`` then ran.

Check run
---------

A second clean clone, of commit 88e1230 (documents only after b9db6ee),
with an empty build folder, ran ``make signoff SIGNOFF_CORES=10`` without
``--record``, so that each configuration's record check compared the new
run with the committed ``runs/signoff.csv``. It built both levels from the
sources again and ended with rc=0 in 125 minutes, with other jobs running
beside it. Each configuration passed its record check, 25 of 25 items, and
gave the release run's power, energy, setup and hold to the last digit
printed (lane 19.282682 mW at 150 MHz, top 102.705896 mW). The lock
comparison was not applicable in that checkout, which had no locked limits
beside it; the release run compared them.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s        (each of the four configurations)
   SIGNOFF PASS trace_lane_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_compressor_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat timing: 24 passed, 0 failed
   signoff-scripts: every own script passed
   signoff: every configuration and every own script passed

``make mutant-proofs`` ran again at commit 88e1230 and failed, as in
release 1.3: neither proof decided within its budget (``hash_bits`` exit 2
after 724 s, ``gap_fits`` exit 2 after 661 s, both with the relation
search's budget spent).

In both the first recording runs and the release run, the lanes' mutant
checks caught 30 of 30 mutants and 20 of 20 control mutants. The tops' checks caught 29 of 30 and 20 of 20, leaving one
survivor, mutant 19, drawn in ``u_lane2``:

.. code-block:: text

   survivor 19 (all): rtl/lane/table_clear.sv:125: u_lane2.u_clear.difference_set_index[2] stuck at 0 in
   'difference_set_index == 8'(16 * group + offset)', in the logic of u_lane2.u_clear.g_group[11].difference_entries

The mutant takes bit 2 out of one of the 16 comparators that set group
11's difference valid bits in lane 2. With an offset whose bit 2 is 0, a
write to the entry four above also sets this entry's bit; with bit 2 at 1,
the entry is never set. A monitor bound to lane 2 (not committed) emulated
the fault at each of the 16 comparators over the twelve tests at
6.666 ns: lane 2 consumes 658 reads of group 11 with no bypass, and at
offsets 3, 9, 10 and 11 the fault changes no candidate hit of any of them,
so no record changes, while at the other twelve offsets it changes 1 to 4
hits. The check's note does not name the offset. The locked testbench
cannot be changed in this release, so the survivor stays listed (README,
section *Open items*).
