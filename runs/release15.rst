Release 1.5
===========

Release 1.5 repairs the memory BIST start of the top and the clock gating
checks that are bound into the simulation, with release 1.4's function
otherwise, outline, pins, port budgets, lane layout and both speed grades
kept. The top is laid out again from its sources; the lane's sources did
not change.

A start right behind a lane's last entry
----------------------------------------

The start was decided from the lanes' ``lane_idle`` registered one cycle
earlier. In the start's data phase that copy still showed a lane as it was
before it sampled a record presented in the previous cycle, or its rising
enable, although the lane's own ``lane_idle`` was already 0. The controller's
settle state then let the entry through the lane and the packer into buffer
words that the march overwrote, while ``WR_PTR`` kept the move.

The testbench's bist run was given both sequences (commit 1c4a745): a start
in the data phase that follows the write disabling lane 0, with lane 0's
record presented in that write's data phase, and a start right behind a
one-cycle enable of lane 1 while it holds drops for its start restart (19
in the bist run).
Every full word is read before each start, and the whole stream from reset
is decoded at the end. On the RTL before the repair, in the testbench with
the gating checks bound in, the bist run failed at the first start:

.. code-block:: text

   BENCH FAIL: bist_start A: start one cycle after lane 0 sampled a record, BIST_STATUS 00040000, expected refused

The same sequences run on their own on that RTL, with the simulator's
error limit raised, also showed what the march overwrote: the decoder found lane 0's records
after the march corrupt, the first 52 and the first 16 bits of the two
partly filled words were not restored, lane 1's restart marker was missing,
and ``DROP1`` read 21 with no drops in any marker.

The repair (commit 5f557bf) also takes every lane's own ``lane_idle`` of
the data-phase cycle into the start. On the RTL with it the bist run passes
at 6.666 and 7.518 ns. The ``lane_idle`` ports cross the die into that
decision. On the top laid out from the repaired RTL, the sign-off's slack
check at 6.666 ns (``--only slack,electrical``) gave a worst setup slack of
+0.324 ns and hold of +0.094 ns, and the worst path from a ``lane_idle``
port, ``u_lane3/lane_idle`` to ``u_mbist.state[2]``, +0.736 ns at the slow
corner.

Gating checks after scan
------------------------

``test_mode`` makes every clock gate transparent, and the block is reset
after scan before functional use. The merge's item-register check armed at
a lane's first head load and never disarmed, so after a shift and a reset it
compared an item register that still held the tag of the last head loaded
during the shift. The reset run was given a shift entered and left with the
clock stopped (100 cycles of 40 ns with random ``scan_in``) while all four
lanes trace at about 0.3 records a cycle, and a reset with the clock
stopped that stays low for 5 running cycles. With the checks before the
mend bound in, the reset run failed (commit 1c4a745's testbench with the
repaired RTL):

.. code-block:: text

   %Error: old_top_checks.sv:137: Assertion failed in trace_compressor_tb.dut.u_merge.u_gating_checks.unnamedblk1:
   item gate: lane 0 item 000000000000000000000304, always clocked 000000000000000000000b44

The checks now compare a gated register only where it is used (commit
6fa4968): with ``test_mode`` at 0, after a cycle with ``test_mode`` at 1
only from the next reset, and the item, buffer read-data and lane read-data
checks from the first load after a reset or after such a cycle. With them,
``make gating-top`` and ``make gating-lane`` passed every run, and ``make
gating-top-bad`` and ``make gating-lane-bad`` still fired each case's own
assertion.

Gate-level runs of the shift
----------------------------

A first release run, from a clean clone of commit 6fa4968 with an empty
build folder (``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``),
failed the sign-off's gate-level check in ``trace_lane_150``,
``trace_lane`` and ``trace_compressor_150``, each on the reset run at every
start state (seed 1 to 3 and ones):

.. code-block:: text

   fail final/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL:
   trace_compressor_tb.dut.u_lane0.u_u_difference_sram.u_macro: operation next to the A_BIST_EN change to 0

On the netlists the chains shift random values into the macros' BIST
command registers, and the SRAM model checked the datasheet's guard rule
during the shift. Every other check of those three runs passed, and
``trace_compressor_150`` gave +0.324 ns setup, +0.094 ns hold and
103.65 mW with its lanes. The run was stopped before ``trace_compressor``.
The model's guard and march checks now stay off from a shift to the reset
after it (commit c55329e), and the sign-off's gate-level check of
``trace_lane_150`` alone then passed 24 of 24 items.

Release run
-----------

A clean clone of commit c55329e with an empty build folder ran ``make
signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``. It built both levels
from the sources, the top with a new layout, and ended with rc=0 in 52
minutes. Since it ran with ``--record`` it wrote ``runs/signoff.csv``
(committed in d4bcac9), and its record check was not applicable.

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 24 passed, 0 failed        (each of the four flat runs, both periods)
   PASS gate bist march at 6.666 ns: bist_cycles 2570, 16 of 16 macros pass
   PASS gate bist march at 7.518 ns: bist_cycles 2570, 16 of 16 macros pass
   PASS gating-lane: every test passed with the gated registers equal to their copies
   PASS gating-top: every test at 6.666 ns and the memory tests at 7.518 ns passed with no assertion fired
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
     - +0.324 (release 1.4 +0.309)
     - +0.094 (+0.091)
     - 103.647 with the lanes (goal at most 123.8; release 1.4 102.706)
     - 17,985.2 (17,822.0)
     - 0.120% (0.095%)
   * - ``trace_compressor``
     - +1.176 (+1.161)
     - +0.094 (+0.091)
     - 91.912 with the lanes (91.078)
     - 17,987.5 (17,824.3)
     - 0.107% (0.085%)

The lane's figures are release 1.4's to the last digit, since its sources
and layout did not change. The top's new layout has 447,208 um2 of cells
(release 1.4 444,274), a clock skew of 0.178 ns and a port skew of
0.095 ns. Its power at 150 MHz rose by 0.94 mW: repair buffers 9.016 mW
(8.286) and the clock tree 3.570 mW (3.267), with 88.2% of its flip-flops
behind a clock gate as before (``runs/release15_power``, from ``make
power-breakdown`` in the same run). Flat timing on the sign-off's
extraction at 6.666 ns gave +0.151 ns setup (``hrdata[20]``, release 1.4
+0.159) and +0.051 ns hold at the fast corner. The bench figures are
release 1.4's at both grades: latency 12 cycles, markers 13, 12 and 38
cycles (38 is the latency run's figure, not a bound), 2.000 accesses a
cycle with none dropped, BIST 2,570 cycles, 19 drop-interrupt cases. The
top's mutant check again leaves mutant 19 alive (29 of 30).

In the same checkout ``make handoff`` wrote all 28 views, with the top's
575 pins equal to release 1.2's and the lane's 240 equal to release 1.3's,
``make handoff-docs`` wrote the scan map, the budget slack and the
integration guide's layout figures (committed in 2fdb1ee), and ``make
images`` drew the pictures (committed in d4bcac9).

Check run
---------

A second clean clone, of commit 6ca08d5 (documents, run records and
pictures only after c55329e), with an empty build folder, ran ``make
signoff SIGNOFF_CORES=10`` without ``--record``, so that each
configuration's record check compared the new run with the committed
``runs/signoff.csv``. It built both levels from the sources again and
ended with rc=0 in 63 minutes, with CI's test command running beside it for
part of the time. Each configuration passed its lock check and its record
check, 25 of 25 items, and gave the release run's power and setup to the
last digit printed (lane 19.283 mW at 150 MHz, top 103.65 mW).

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_compressor_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trace_compressor: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: every configuration and every own script passed
