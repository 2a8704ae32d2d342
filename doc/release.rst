Releases
========

Release 1.5
-----------

Release 1.5 repairs the memory BIST start and the clock gating checks
bound into the simulation. Its outline, pins, port budgets, lane layout
and both speed grades are release 1.4's; the top is laid out again from
its sources.

* The start of the march now needs every lane's ``lane_idle`` at 1 in the
  cycle of the start's data phase as well as in the cycle before. A start
  right behind the write that disables a lane that has just sampled a
  record, or right behind a one-cycle enable, is refused as for a busy
  lane. Before, it was accepted, and the march overwrote the record or the
  start restart with its drops, and the earlier bits of the partly filled
  word, with no count. The specification, the interface document and the
  memory BIST port map give the rule, and the port map's procedure now
  disables the lanes first and reads the buffer up to ``WR_PTR`` until a
  ``STATUS`` read made before that ``WR_PTR`` read shows ``STATUS[4:0]``
  all 1.
* The gating checks compare a gated register only where it is used:
  with ``test_mode`` at 0, after a cycle with ``test_mode`` at 1 only from
  the next reset, and the item and read-data registers from their first
  load after a reset or after such a cycle. The merge's item check fired
  after a legal shift and reset before.
* The testbench's bist run gives both start sequences and decodes the whole
  stream after them, and its reset run gives a shift entered and left with
  the clock stopped, followed by a reset. Both fail on the design or checks
  before the repair (run record *Release 1.5*).

The top's figures at 150 MHz are +0.324 ns setup (release 1.4 +0.309),
+0.094 ns hold (+0.091) and 103.647 mW with its lanes (102.706, goal at
most 123.8), and 91.912 mW at 133 MHz (91.078). The lane's figures are
release 1.4's. Release 1.5 is commit c55329e: one run of ``make signoff
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from a clean checkout of it, with
an empty build folder, gave SIGNOFF PASS for all four configurations and
passed every own script in 52 minutes (rc=0). Release 1.4 stays buildable
from commit b9db6ee.

Release 1.4
-----------

Release 1.4 cuts the power of the workload run by a quarter at both speed
grades, with release 1.3's function, outline, pins, port budgets and
Liberty views, so that nothing around the block changes. At 150 MHz the
lane takes 19.283 mW (release 1.3: 25.577 mW, -24.6%) and the top with its
four lanes 102.706 mW (137.562 mW, -25.3%), under the goals of 23.0 and
123.8 mW in ``signoff/trace_lane_150.toml`` and
``signoff/trace_compressor_150.toml``. At 133 MHz they are 17.099 mW
(22.680) and 91.078 mW (121.984). The workload run keeps its 26,026
cycles, so its energy falls by the same share: 3,346.0 nJ a lane (4,438.2)
and 17,822.0 nJ for the top with its lanes (23,870.3) at 150 MHz.

The testbench is release 1.3's, unchanged: latency 12 cycles, throughput
2.000 accesses a cycle with none dropped, marker latencies 13, 12 and 38
cycles (38 behind a long marker for drops is the run's figure, and that case
has no fixed bound), BIST 2,570 cycles with 16 of 16 flags, and 19 drop-interrupt cases,
at both grades. Release 1.3 stays buildable from commit 004e727.

Release 1.4 is commit b9db6ee. One run of ``make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` from a clean checkout of it, with an empty build
folder, built both levels from the sources, gave SIGNOFF PASS for all four
configurations, both power goals met, and passed every own script, in 98
minutes (rc=0). Since it ran with ``--record``, it wrote the committed
``runs/signoff.csv`` and its record check was not applied (not applicable:
record). ``make handoff`` in the same checkout wrote all 28 views, with the
top's 575 pins equal to release 1.2's and the lane's 240 equal to release
1.3's, and ``make handoff-docs`` wrote the scan map, the budget slack and
the integration guide's layout figures. The figures of this section are
that run's unless a row names another. A second run of ``make signoff``
without ``--record``, from a clean checkout of commit 88e1230 (documents
only after b9db6ee), gave SIGNOFF PASS for all four configurations, each
record check passing 25 of 25 items, with the same figures (run record
*Release 1.4*, section *Check run*).

What changed for power
~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` took both levels' power apart by kind, by unit and
by register group on release 1.3's databases, and ``make power-accesses``
counted each SRAM's operations on the workload run. The plan's rows W1 to
W17 and each change are in the run record *Release 1.4*. What was made:

* W1 to W3 (lane): the 512 valid bits in groups of 16 behind a clock gate
  each, the SRAM read-data registers loaded at the edge after each read of
  their macro, functional or BIST, and bits 39 to 8 of the three 40-bit
  counters behind a gate.
* W5 (lane): the difference table skips a write that would store the word
  the macro holds, which took lane 0's writes from 7,048 to 4,901.
* W8 to W14 (top): the packer's ring slots and partial masks, the merge's
  item registers, the buffer's ``data_out``, the drop counters, the sync
  table and the BIST command registers behind gates.
* Every gate opens with ``test_mode`` in scan, and a flag keeps the new
  gates open until the first edge after reset. Each gated register equals
  an ungated copy in every cycle in which it is used, in every testbench
  run (``make gating-lane``, ``make gating-top``), and the same checks assert the
  partial masks' decode (P4) and the zero register read in a buffer read's
  data phase (P5), which release 1.3 rested on by argument.
* The layout: the lane's reset fanout tree is strengthened after each
  repair, soft blockages keep logic out of the middle of the buffer SRAMs'
  pin channels, the lane's ECO stage trades hold delay cells for setup on
  the input sample paths, the lane's pins are placed from release 1.3's
  abstract, and the top's ECO stage gives ``hrdata`` 0.25 ns beyond its
  budget, since flat timing counts it from an earlier mean arrival.

Not made: the top's repair buffers (W7), where two trials missed setup at
6.666 ns on the sign-off's timing, the reads whose data no output uses
(W6) and the stride table's held writes (W15). The SRAM accesses that the
function needs (W17) are the floor of the macros' power.

Power by kind and by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

In mW, on the workload run at the typical corner, from ``make
power-breakdown`` on the whole runs of each release (release 1.3's rebuilt
from commit 004e727, release 1.4's the release run at commit b9db6ee).
Each kind holds its cells' leakage: 0.017 mW a lane and 0.103 to 0.104 mW
for the top with its lanes in both releases. Spare, tie and fill cells
take under 0.0001 mW and decap cells only their leakage. The top's lanes
count with their own run at the same grade.

.. code-block:: text

                                    150 MHz              133 MHz
   kind                       1.3       1.4         1.3      1.4
   SRAM macros              7.139     6.500       6.330    5.763
   clock tree               4.221     2.945       3.743    2.611
   clock gates              0.124     0.235       0.110    0.208
   register clock pins      7.208     2.758       6.392    2.446
   register data side       3.941     3.981       3.495    3.530
   combinational logic      1.274     1.287       1.130    1.141
   repair buffers           1.657     1.565       1.469    1.388
   decap cells              0.012     0.012       0.012    0.012
   total                   25.577    19.283      22.680   17.099

                                    150 MHz              133 MHz
   kind                       1.3       1.4         1.3      1.4
   SRAM macros              4.465     4.465       3.959    3.959
   hardened lanes         102.308    77.131      90.722   68.397
   clock tree               5.806     3.267       5.148    2.897
   clock gates              0.035     0.147       0.031    0.130
   register clock pins     11.427     3.917      10.132    3.473
   register data side       2.154     2.435       1.910    2.159
   combinational logic      3.022     3.030       2.679    2.687
   repair buffers           8.317     8.286       7.375    7.347
   decap cells              0.028     0.028       0.028    0.028
   total                  137.562   102.706     121.984   91.078

.. code-block:: text

                                       150 MHz              133 MHz
   unit                          1.3       1.4         1.3      1.4
   u_input                     4.819     4.267       4.273    3.783
   (clock tree)                4.221     2.945       3.743    2.611
   u_clear                     3.302     0.263       2.928    0.233
   u_history_sram              2.387     2.387       2.117    2.117
   u_difference_sram           2.380     1.741       2.111    1.544
   u_stride_sram               2.372     2.372       2.103    2.104
   u_encoder                   1.714     1.687       1.520    1.496
   (repair buffers)            1.657     1.565       1.469    1.388
   u_value                     1.575     1.128       1.397    1.000
   u_stride                    0.983     0.759       0.872    0.673
   u_bist                      0.143     0.143       0.127    0.126
   (decap cells)               0.012     0.012       0.012    0.012
   (logic without a unit)      0.011     0.015       0.010    0.013
   total                      25.577    19.283      22.680   17.099

                                       150 MHz              133 MHz
   unit                          1.3       1.4         1.3      1.4
   u_lane0                    25.577    19.283      22.680   17.099
   u_lane1                    25.577    19.283      22.680   17.099
   u_lane2                    25.577    19.283      22.680   17.099
   u_lane3                    25.577    19.283      22.680   17.099
   (repair buffers)            8.317     8.286       7.375    7.347
   u_packer                    7.258     3.923       6.436    3.479
   u_buffer                    6.200     4.917       5.498    4.360
   (clock tree)                5.806     3.267       5.148    2.897
   u_merge                     5.235     3.862       4.642    3.425
   u_ahb                       1.222     0.417       1.083    0.370
   u_mbist                     0.677     0.264       0.600    0.234
   (logic without a unit)      0.367     0.466       0.325    0.413
   u_buffer_bist               0.144     0.145       0.128    0.129
   (decap cells)               0.028     0.028       0.028    0.028
   total                     137.562   102.706     121.984   91.078

The registers' clock pins fell most: from 7.208 to 2.758 mW a lane and
from 11.427 to 3.917 mW at the top at 150 MHz, and the clock tree below the
new gates with them. The lane's three macros fell by the difference table's
skipped writes alone. The data side, the logic and the repair buffers stayed
within 0.1 mW.

.. list-table:: Rows of the plan, power at 150 MHz, planned and measured
   :header-rows: 1

   * - row
     - release 1.3
     - planned saving
     - measured
   * - W1
     - 3.175 mW a lane held
     - about 3.1 mW a lane
     - 3.220 to 0.078 mW a lane, -3.14
   * - W2
     - 1.000 mW a lane held
     - about 0.9 mW a lane
     - 1.252 to 0.483 mW a lane, -0.77
   * - W3
     - 0.712 mW a lane held
     - about 0.55 mW a lane
     - 0.791 to 0.184 mW a lane, -0.61
   * - W5
     - difference macro 2.380 mW a lane
     - about 0.5 mW a lane
     - 2.380 to 1.741 mW a lane, -0.64; writes 7,048 to 4,901
   * - W8
     - 2.855 mW held
     - about 2.6 mW
     - 3.555 to 1.333 mW, -2.22
   * - W9
     - 1.981 mW held
     - about 1.8 mW
     - 2.441 to 0.971 mW, -1.47
   * - W10
     - 1.317 mW held
     - about 1.2 mW
     - 1.378 to 0.084 mW, -1.29
   * - W11
     - 0.824 mW held
     - about 0.8 mW
     - ``u_ahb`` 1.222 to 0.417 mW, -0.81
   * - W12
     - 0.709 mW held
     - about 0.7 mW
     - 0.709 to 0.010 mW, -0.70
   * - W13
     - 0.602 mW held
     - about 0.55 mW
     - 0.798 to 0.382 mW, -0.42
   * - W14
     - 0.361 mW held
     - about 0.35 mW
     - 0.363 to 0.105 mW, -0.26
   * - W16
     - tree 4.221 mW a lane, 5.806 mW at the top
     - follows the gates
     - 2.945 mW a lane (-1.28), 3.267 mW at the top (-2.54); the gates
       themselves +0.11 mW at each level
   * - W4, W6, W7, W15, W17
     - 1.657 mW a lane, part of the lane's macros, 8.317 mW at the top,
       part of the stride macro, the macros' floor
     - none made
     - unchanged within 0.1 mW

Measured figures are the register power of each group, clock pin and data
side together, and for W16 the tree's own power. The rows add up to
-6.33 mW a lane against the measured -6.29 mW, and to -9.60 mW of the top's
own part against the measured -9.68 mW (35.254 to 25.575 mW).

Path classes at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack in ns, slow corner, ``func``, on the sign-off's
extraction, from ``make path-classes`` after the 150 MHz runs of each
release (release 1.3's top from ``signoff run --only parasitics`` on its
rebuilt database). No class has a failing endpoint in either release.

.. code-block:: text

   class                      lane            top             flat
                          1.3     1.4     1.3     1.4     1.3     1.4
   reset_recovery (P1)  +0.079  +0.210  +0.376  +0.488  +0.372  +0.637
   sram_capture         +1.147  +1.254  +0.384  +0.386  +0.384  +0.386
   ahb_read_data (P5)        -       -  +0.133  +0.296  +0.089  +0.159
   packer_ring (P4)          -       -  +0.215  +0.309  +0.215  +0.309
   record_bus (P7)           -       -       -       -  +0.253  +0.700
   bist_to_lanes             -       -       -       -  +4.378  +4.260
   lane_predict_loop    +0.344  +0.456       -       -  +0.344  +0.456
   lane_input (P2)      +0.079  +0.245       -       -  +0.079  +0.245
   lane_outputs (P3)    +0.257  +0.467       -       -       -       -
   lane_other                -       -       -       -  +0.109  +0.566
   lane_to_top               -       -       -       -  +0.722  +0.426
   top_to_lane               -       -       -       -  +0.658  +0.741
   other                +0.082  +0.237  +0.268  +0.315  +0.268  +0.315

Margin was spent in two classes of the flat run. ``lane_to_top``, the
lanes' registers to the top's ``scan_out`` pins, fell from +0.722 to
+0.426 ns, and ``bist_to_lanes`` from +4.378 to +4.260 ns. The flat
``hrdata`` paths, launched from ``data_out`` registers behind their new
gates, first read -0.023 ns, since flat timing counts the output budget
from the mean arrival over the lanes' registers too, 0.18 ns before the
top's own mean; the top's ECO stage now gives ``hrdata`` 0.25 ns beyond its
budget, and they read +0.159 ns. The rest gained. Hold passed at every
corner: lane +0.087 ns, top +0.091 ns (release 1.3: +0.059 and +0.082 ns).
Before the first recording runs the lane's input ports to the sample
registers had read +0.028 ns; with the pins back at release 1.3's places
they read +0.237 ns.

Layout before and after
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Layout, release 1.3 and release 1.4
   :header-rows: 1

   * - figure
     - lane, 1.3
     - lane, 1.4
     - top, 1.3
     - top, 1.4
   * - synthesized cells
     - 12,686
     - 12,829
     - 19,958
     - 20,144
   * - repair buffers after placement
     - 3,563
     - 3,455
     - 8,198
     - 8,144
   * - repair buffers in the final database
     - 3,951
     - 3,798
     - 9,337
     - 9,014
   * - flip-flops behind a clock gate
     - 2,852 of 3,921 (72.7%)
     - 3,653 of 3,928 (93.0%)
     - 808 of 2,704 (29.9%)
     - 2,397 of 2,717 (88.2%)
   * - cell area after routing
     - 375,327 um2
     - 380,433 um2
     - 440,772 um2
     - 444,274 um2
   * - utilization, placed with repair buffers
     - 56.4%
     - 56.7%
     - 51.7%
     - 59.7%
   * - clock insertion delay, slow corner
     - 1.430 ns
     - 1.524 ns
     - 2.016 ns
     - 2.309 ns
   * - clock skew
     - 0.147 ns
     - 0.184 ns
     - 0.179 ns
     - 0.194 ns
   * - static IR drop, VDD, 150 MHz
     - 0.065%
     - 0.076%
     - 0.202%
     - 0.095%
   * - static IR drop, VDD, 133 MHz
     - 0.058%
     - 0.068%
     - 0.179%
     - 0.085%

The clock figures are the same at both grades, since one layout serves
both: insertion is the sign-off's mean clock arrival at the slow corner and
skew its clocks check. The lane's skew rose with its 38 new gates, whose
branches the tree builder balances coarsely; the port skew stayed at
0.101 ns against the 0.5 ns window. Release 1.3's figures are from its
release notes, and the gated share from its rebuilt database. Repair
buffers are counted by the names that the repairs give (``rebuffer``,
``fanout``, ``hold``, ``load_slew``, ``max_cap``, ``max_length``,
``wire``) in each DEF, as in release 1.3. Utilization is the targets
check's: the top's rose from 51.7% to 59.7% mostly because the soft
blockages in the buffer SRAMs' pin channels took its rows open to logic
from 805,125 to 698,330 um2; its cells grew by 3,502 um2.

Release 1.3
-----------

Release 1.3 folds release 1.2's drop interrupt into the RTL and adds a
150 MHz speed grade. One layout of each level serves both grades. It is
signed off at 6.666 ns by ``signoff/trace_lane_150.toml`` and
``signoff/trace_compressor_150.toml``, and at 7.518 ns by the
specification's ``signoff/trace_lane.toml`` and
``signoff/trace_compressor.toml``. The outline, the pins' names, layers
and positions, the port budgets in nanoseconds, and the Liberty views are
the same for both grades. The 150 MHz grade adds its own constraints
(``func_150.sdc`` and ``bist_150.sdc`` at each level) and the lane's
budgets at 150 MHz (*Port budgets*, section *Lane budgets at 150 MHz*).

``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` behave as in release 1.2. They are
ordinary flip-flops of the AHB-Lite slave now, and scan swaps them into the
top's chains like every other register, so release 1.2's test loss is
closed. Release 1.2 stays buildable from commit 9418b18, where ``make
signoff`` still makes the metal-only ECO.

Release 1.3 is commit 004e727. One run of ``make signoff`` from a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS for all four
configurations and passed every own script, in 117 minutes. The figures
below come from the whole runs of the four configurations made with
``--record`` at commit 7427276 in a working checkout, which wrote the
committed ``runs/signoff.csv``, and the release run's record check found
them again.

What changed for 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's databases were timed at 6.666 ns first, and the failing paths
were sorted by class into the plan P1 to P8 (run record *Release 1.3*).
Every change names its row. The trace path keeps every cycle: the
testbench's latency of 12, throughput of 2.000 with none dropped, and the
marker figures of 13, 12 and 38 cycles (38, behind a long marker for drops,
is the run's figure and not a bound) are unchanged at both grades.

* P1, P3: the lane's budgets at 150 MHz give reset release 4.6 ns and the
  status outputs 3.0 ns, where flat timing showed that the top used less.
* P5: the buffer's read word is selected by a one-hot register that is 0
  outside a buffer read's data phase, and ``hrdata`` ORs it with the
  register read without a select. ``hrdata`` is the same in every cycle.
* P4: the partial word's mask is decoded a cycle ahead from the next ring
  end into one register for each pair of buffer SRAMs. It always equals the
  old decode.
* Each buffer SRAM's output register is placed at its data pin.
* The top's repairs keep slews under 0.6 ns, and repeat after the slew
  repair and after the antenna diodes.
* A timing ECO stage at each level (``flow/trace_lane/eco.tcl``,
  ``flow/trace_compressor/eco.tcl``) repairs the routed database before
  the final stage. The lane's resized 2 cells, the top's 102.
* Every signal pin of the top is placed from release 1.2's abstract, and a
  halo over the lanes' north edge gives the TopMetal1 stripes there their
  vias to TopMetal2.

The new layout holds 272 spare cells at the top in 34 groups (release 1.2's
layout held 240, of which its ECO took 21) and 160 in each lane, and
release 1.3 takes none of them. The top's scan chains hold 2,670
flip-flops, 8 chains of at most 334.

.. list-table:: Path classes at 6.666 ns, worst setup slack in ns (failing endpoints), slow corner, ``func``, sign-off's extraction
   :header-rows: 1

   * - row
     - class
     - release 1.2
     - release 1.3
   * - P1
     - lane reset recovery
     - -0.249 (208), flat +0.367
     - +0.079 (0), flat +0.372
   * - P2
     - lane input counters
     - -0.141 (23), flat (92)
     - +0.079 (0)
   * - P3
     - lane outputs
     - -0.098 (4)
     - +0.257 (0)
   * - P4
     - packer ring and the buffer SRAMs' inputs
     - -0.587 (353)
     - +0.215 (0)
   * - P5
     - AHB-Lite read data to ``hrdata``
     - -0.403 (18), flat -0.632 (32)
     - +0.133 (0), flat +0.089
   * - P6
     - buffer BIST comparison
     - -0.380 (13)
     - passes, in the class of other paths (worst +0.268)
   * - P7
     - record buses, flat
     - -0.121 (3)
     - +0.253 (0)
   * - P8
     - lane view's minimum period at the top
     - -0.086
     - passes

Release 1.2's figures come from ``signoff run --only timing`` on its
databases under the 150 MHz limits, and the class script on that
extraction. Release 1.3's come from ``make path-classes`` after the
150 MHz runs. Hold passed at every corner before and after.

.. list-table:: Layout before and after, at 150 MHz
   :header-rows: 1

   * - figure
     - lane, release 1.2
     - lane, release 1.3
     - top, release 1.2
     - top, release 1.3
   * - repair buffers after placement
     - 3,478
     - 3,563
     - 5,844
     - 8,198
   * - repair buffers in the final database
     - 3,670
     - 3,951
     - 5,853
     - 9,337
   * - clock insertion delay, slow corner
     - 1.408 ns
     - 1.430 ns
     - 2.079 ns
     - 2.016 ns
   * - clock skew
     - 0.200 ns
     - 0.147 ns
     - 0.150 ns
     - 0.179 ns
   * - utilization, placed with repair buffers
     - 56.0%
     - 56.4%
     - 46.6%
     - 51.7%
   * - power, typical corner, workload at 150 MHz
     - 25.761 mW
     - 25.577 mW
     - 32.08 mW of the top's own logic
     - 35.25 mW of the top's own logic, 137.56 mW with the lanes

Repair buffers are the cells that the repairs name (``rebuffer``,
``fanout``, ``hold``, ``load_slew``, ``max_cap``, ``max_length``), counted
in each DEF. Clock figures are the sign-off's clocks check at 6.666 ns.
Utilization is the targets check's. Release 1.2's power at 150 MHz comes
from ``signoff run --only power`` on its databases with the 150 MHz design
files. That run counted only the top's own logic, since the lanes' runs
were partial, so the top's own power of release 1.3 is its whole power less
four times the lane's.

Release 1.2
-----------

Release 1.2 is commit 9418b18. The commands of this section are those of
that commit; main has folded the change into its RTL.

Release 1.2 adds a drop interrupt at the top, so that software learns of a
lost record without polling the ``DROP`` registers. ``IRQ_STATUS[2]`` is
set at the edge at which a lane's drop or a flush discard adds to its
``DROPn`` counter, and ``IRQ_ENABLE[2]`` lets it raise ``irq``. Every other
bit, register and port stays as in release 1.1, and releases 1.0 and 1.1
read both new bits as 0.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - access
     - behaviour
   * - ``IRQ_STATUS`` (0x201C)
     - [2] drop
     - read, write 1 to clear
     - set by each drop or flush discard that adds to a ``DROPn`` counter,
       and kept set when that event meets the clearing write at one edge
   * - ``IRQ_ENABLE`` (0x2018)
     - [2] drop
     - read, write
     - enables ``IRQ_STATUS[2]`` into ``irq``

The specification (section Interrupts) and the interface (section
Interrupts) give the behaviour, and the integration guide (section
Interrupts) gives the software sequence.

The change is a metal-only ECO of release 1.1's routed top, made on the
top's spare cells. Such an ECO adds, removes, moves and resizes no cell,
and may change only the metal and via layers of release 1.1's GDS. The
lane is untouched, so its layout, netlist and views are those of release
1.1. The RTL and scripts of release 1.1 stay as they are, and ``make``
still rebuilds release 1.1. The ECO's changes to the RTL and the testbench
are patches that ``make`` applies to a copy under ``build/``.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

``make top-eco`` runs ``flow/trace_compressor/eco.tcl`` on release 1.1's
routed top, ``build/trace_compressor/6_final.odb``, which ``make`` rebuilds
from the frozen sources, and writes ``build/trace_compressor_eco``. The
steps shared with a later lane ECO are in ``flow/common/eco.tcl``.

#. The patch reads nets that release 1.1 already has, found by query from
   the registers of the AHB-Lite slave: the ``IRQ_ENABLE`` and
   ``IRQ_STATUS`` write decodes, the read selects of those two registers
   (which are low during a buffer read), buffered ``hwdata[2]``, the
   ``drop_seen`` and ``discard`` registers of each lane, and the nets that
   release 1.1's logic drives into ``irq`` and ``hrdata[2]``.
#. Each new flip-flop takes the leaf of the top's register tree nearest
   the interrupt registers that reaches ``clk`` through buffers alone,
   feeds no lane, has at most seven sinks, and whose sinks arrive inside
   the port registers' window at both corners. The spare flip-flop nearest
   that leaf is taken, and its reset comes from the nearest reset buffer
   with at most seven loads.
#. Each of the 19 gates goes to a named spare group beside its inputs. A
   spare is passed over when one of its inputs, or an input at the common
   edge of a tied spare beside it, has no Metal2 track above it free of
   other nets' wires.
#. ``irq`` and ``hrdata[2]`` get their new terms as ORs behind release
   1.1's drivers and ahead of the port buffers.
#. The touched nets are routed globally and in detail with every other net
   held as special wiring, and the router cures antennas with metal alone.
#. A connection check compares every cell and pin with the start and
   accepts only the spares of the patch and the two loads that it moves
   (``make eco-spares-bad`` shows it refusing a pin moved beyond them).
#. The database, netlists, constraints, SPEF and, with the lane's GDS, the
   top GDS are written as for release 1.1.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - spares taken
     - for
   * - 0
     - 1,417, 106
     - ``spare_inv_0``, ``spare_nand2_0``
     - ``irq``'s OR, beside its port buffer
   * - 2
     - 1,417, 480
     - ``spare_nand2_4``
     - status and enable for ``irq``
   * - 3
     - 1,417, 677
     - ``spare_mux2_3``, ``spare_flop_3``
     - ``IRQ_ENABLE[2]`` and its write
   * - 8
     - 844, 862
     - ``spare_nor2_17``, ``spare_nand2_17``
     - events of lanes 1 and 2
   * - 9
     - 1,033, 862
     - ``spare_nor2_18``, ``spare_nor2_19``, ``spare_nand2_18``,
       ``spare_nand2_19``, ``spare_inv_19``
     - lane 2's event, the read of both bits and ``hrdata[2]``'s OR
   * - 10
     - 1,223, 869
     - ``spare_nor2_20``, ``spare_nand2_20``, ``spare_nand2_21``,
       ``spare_flop_10``
     - ``IRQ_STATUS[2]`` and its set and clear
   * - 20
     - 1,036, 1,058
     - ``spare_nor2_40``, ``spare_nor2_41``, ``spare_nand2_40``
     - events of lanes 0 and 3
   * - 21
     - 1,222, 1,055
     - ``spare_nand2_42``, ``spare_nand2_43``
     - the clear decode and the read of ``IRQ_ENABLE[2]``

21 of the top's 240 spares are taken, and 219 are left (58 inverters, 50
NAND2, 54 NOR2, 29 muxes and 28 flip-flops). Each lane keeps all 160.
The reachability rule passed over ``spare_nand2_5`` in group 2, and the
trials (run record *Release 1.2*, section ECO of the drop interrupt) found
``spare_nand2_6``, ``spare_nand2_7`` and ``spare_nand2_22`` unreachable as
well. No spare was
needed for timing, hold included.

Rerouted nets and masks
~~~~~~~~~~~~~~~~~~~~~~~

The router routed 52 nets and no other: the 21 new nets of the patch and
31 nets of release 1.1 whose pins changed. These are the four decode and
select nets, buffered ``hwdata[2]``, the eight ``drop_seen`` and
``discard`` register nets, the two nets behind ``irq`` and ``hrdata[2]``,
the two clock leaves and two reset nets that gained a sink, and the 12 tie
nets that lost inputs. A comparison of both DEFs found every other net's
wiring unchanged. ``build/trace_compressor_eco/reports/eco_nets.txt`` lists
them, and ``make images-eco`` draws them.

.. image:: images/trace_compressor_eco_nets.png
   :width: 600
   :alt: The nets that the ECO routed, over the lanes and the SRAM band, with the spares it took in red

``make masks`` compared release 1.1's top GDS with the ECO's, layer by
layer, and found differences on Metal1 to Metal5 and Via1 to Via4 only.
TopMetal1, TopMetal2, their vias and every base layer are the same. Those
nine layers are the masks that release 1.2 changes.

Test
~~~~

The two new flip-flops are spare cells without scan, so they are outside
the chains. The top's chains keep release 1.1's 2,533 flip-flops, and the
two registers (2 of 2,535 at the top) and the 19 gates in front of them are
tested only by functional patterns. This is a loss of scan test.

Sign-off
~~~~~~~~

One run of ``make signoff`` from a clean checkout of commit 9418b18, with
an empty build folder, gave SIGNOFF PASS for ``trace_lane``, for release
1.1's ``trace_compressor`` and for the ECO's top, and every own script
passed (run record *Release 1.2*, section Whole run at 9418b18). The ECO's
configuration, ``signoff/trace_compressor_eco.toml``, includes the locked
top limits unchanged and reads the lane's views of release 1.1. Its
``[frozen]`` table holds the base layers, placement, ports, pins, pin
order, outline and clock tree of release 1.1's routed top, with the two new
flip-flops excepted as new sinks of the tree, and its goals give 0 cells
added, removed, moved and resized and all 19 drop-interrupt cases passed.
Equivalence compares the ECO's netlist with the synthesis of the patched
RTL, and mutants, coverage and gate-level simulation run on the patched
RTL and the ECO's netlist.

.. list-table:: Slack in ns, worst over all paths, before and after
   :header-rows: 1

   * - timing
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - release 1.1's top (sign-off)
     - ``func``, ``bist``
     - +0.290
     - +0.286
     - +2.611
     - +0.088
   * - ECO's top (sign-off)
     - ``func``, ``bist``
     - +0.265
     - +0.286
     - +2.609
     - +0.088
   * - release 1.1's top (sign-off)
     - ``shift``
     - +25.971
     - +0.286
     - +28.262
     - +0.088
   * - ECO's top (sign-off)
     - ``shift``
     - +25.931
     - +0.286
     - +28.224
     - +0.088
   * - flat with release 1.1's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.267
     - +0.263
     - +2.663
     - +0.088
   * - flat with the ECO's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.220
     - +0.263
     - +2.662
     - +0.088
   * - flat with release 1.1's top (sign-off's extraction)
     - ``shift``
     - +25.749
     - +0.263
     - +28.198
     - +0.088
   * - flat with the ECO's top (sign-off's extraction)
     - ``shift``
     - +25.702
     - +0.263
     - +28.158
     - +0.088

At ``hrdata[2]`` the setup slack at the slow corner fell from +0.743 ns to
+0.449 ns in the ECO's own run, and at ``irq`` from +2.398 ns to +1.170
ns. Flat timing's worst path is now ``hrdata[2]`` at +0.220 ns.

The new flip-flops take leaves of 7 sinks each. After routing their clocks
arrive at 2.086 ns (``spare_flop_10``, ``IRQ_STATUS[2]``) and 2.113 ns
(``spare_flop_3``, ``IRQ_ENABLE[2]``) at the slow corner and 0.808 and
0.817 ns at the fast one, inside the port registers' window of 1.963 to
2.132 ns and 0.760 to 0.825 ns, within 3 ps of their leaves' other sinks,
with clock slews of 0.128 and 0.143 ns. Hold at their inputs is +0.389 and
+0.271 ns on the flow's extraction.

The ECO's top draws 119.83 mW at the typical corner on the workload with
the four lanes (release 1.1: 119.79 mW), an estimate, and its static drop
is 0.190% of VDD and 0.124% of VSS as in release 1.1. DRC finds no marker,
LVS is clean and the router left no violation. ``make handoff`` writes the
ECO's GDS, netlists, SPEF, constraints, abstract and Liberty at the three
corners into ``build/handoff_eco``, and its abstract equals release 1.1's
byte for byte.

``IRQ_STATUS[2]`` is set at the edge that adds the event to ``DROPn``, one
cycle after the edge that registers ``drop_strobe`` in the AHB-Lite slave,
so that a ``DROPn`` read after the interrupt already holds the event.

What was not run: ``make antenna-strict`` on the ECO's GDS (the sign-off's
antenna check passed on its routed wires), and ``make mutant-proofs``,
which fails on the lane's ``hash_bits`` mutant as in release 1.1.

Release 1.1
-----------

Release 1.1 of the trace compressor is commit 138776a. It keeps the RTL
and the testbench of release 1.0 and takes the top's die from 5,727,469 um2
to 5,383,742 um2 (2,936.64 x 1,833.30 um, 1.60:1), under the release's
target of 5,400,000 um2. ``make signoff`` from a clean checkout of that
commit gives SIGNOFF PASS for ``trace_lane`` and ``trace_compressor`` with
the locked limits and the locked testbench, and every one of the project's
own scripts passes (run record *Release 1.1*).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - spine of 159.84 um, three-row strips between the lanes and the band,
       west and east margins of 5.28 um, placement density 0.5, Metal3
       reserve 0.15 at the top
     - ``flow/trace_compressor/``, floorplan document
   * - setup repaired after routing with a margin at both levels, and the
       smallest buffer and inverter kept out of the top's repairs
     - ``flow/``
   * - spare cells at both levels (160 a lane, 240 at the top), with a
       check in every later stage
     - ``flow/common/spares.tcl``, integration guide
   * - decap cells filled before detailed routing at both levels
     - ``flow/common/platform.tcl``
   * - the top's abstract and timing views at three corners in the
       hand-off, and checks of both levels' views
     - ``flow/handoff/``, integration guide
   * - flat timing set beside each level's own final report
     - ``verify/flat.mk``
   * - the targets check holds the top die to 5,400,000 um2 and reports the
       top's utilization
     - ``verify/targets/``
   * - proofs of the two surviving mutants, and a lane-level witness
     - ``verify/mutants/``, verification document
   * - the top's planned cell count corrected to the measured 18,177
     - floorplan document, section Cell counts
   * - lone markers stamped by the reference model with the cycle after
       their slot, as the RTL stamps them, and their time field checked
     - ``model/``, ``tests/cases/``
   * - blocked strips from one ported die edge to the other measured across
       their width by the targets check
     - ``verify/targets/``
   * - a bench at the top's ports that kills the ``gap_fits`` mutant
     - ``verify/mutants/``
   * - the strict antenna check, run on its own
     - ``verify/antenna/``, sign-off document

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit, make ``build/`` a link to an empty folder
outside the checkout, and run ``make signoff SIGNOFF_CORES=8``, then
``make handoff`` and ``make handoff-docs``. The release run took 69 minutes
on 8 cores beside other runs, most of it in the top's DRC, and ``make
handoff`` wrote every view in 35 seconds.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - worst setup slack, slow corner (sign-off)
     - +0.603 ns
     - +0.290 ns
   * - worst hold slack, fast corner (sign-off)
     - +0.095 ns
     - +0.088 ns
   * - flat timing on the sign-off's extraction, setup and hold
     - +0.267 ns and +0.088 ns, both levels together
     -
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, VDD and VSS
     - 0.043% and 0.046%
     - 0.190% and 0.124%
   * - die
     - 1,344.96 x 710.64 um
     - 2,936.64 x 1,833.30 um, 1.60:1
   * - utilization, placed
     - 56.0%
     - 46.6% of the rows open to the top's cells
   * - spare cells
     - 160
     - 240
   * - power, typical corner, bench workload (estimate)
     - 22.84 mW
     - 119.79 mW with the four lanes

Open items
~~~~~~~~~~

Nothing is listed in ``signoff/pending``. The open items of release 1.0
stay as listed there, except that the lane's setup slack is now +0.603 ns
and the top's cell plan is corrected, and these are added:

- The two mutants are not proven. The top's ``gap_fits`` mutant is not
  equivalent at the top's ports, so the locked testbench misses a real
  fault. A bench that drives only the top's ports reads a different lane 1
  restart time and ``WR_PTR`` from it (``make mutant-witness-top`` at commit
  a957b24), and a lane-level bench (``make mutant-witness``) kills it too.
  The lane's ``hash_bits`` mutant gets no answer from the equivalence
  checker within 900 s. A second attempt after the release, with the
  argument stated as a relation for the checker to prove (commit da94aac),
  also ends without an answer.
- The decap cells' M1.b fault, which the route scripts had named, was not
  reproduced: decap filled after routing also gave 0 markers.
- The top's static drop is 0.190% of VDD, up from 0.058%, at the port rows
  near the north edge.
- The interface document of this release says that a marker discarded by
  the flush adds nothing to its ``DROPn`` and that the counters stop at
  0xFFFF_FFFF. The RTL, as the specification gives it, counts every
  discarded output, marker or data record, and the counters wrap. The
  interface is corrected after the release (commit 89d32d1), and the RTL
  is unchanged.

Release 1.0
-----------

Release 1.0 of the trace compressor is commit 40cde0c. It is the
signed-off design: ``make signoff`` from a clean checkout of that commit
gives SIGNOFF PASS for ``trace_lane`` and for ``trace_compressor``, with the
die-area goals of the outline, and every one of the project's own sign-off
scripts passes.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of the lane and the top
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - constraints of every mode at both levels
     - ``constraints/``
   * - synthesis, layout and view scripts
     - ``tools/``, ``flow/``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - the project's own sign-off scripts
     - ``verify/``
   * - specification, interface, floorplan, budgets, integration guide,
       scan and BIST port maps, design review
     - ``doc/``
   * - run records
     - ``runs/``

No layout, netlist or other generated view is committed. ``make handoff``
writes the views listed in the integration guide (section Hand-off views)
into ``build/handoff/``.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit, make ``build/`` a link to an empty folder
outside the checkout, and run:

.. code-block:: sh

   make signoff SIGNOFF_CORES=8
   make handoff
   make handoff-docs

``make signoff`` builds both levels from the RTL to GDS, runs the whole
sign-off of the lane and then the top, and then the project's own scripts.
On 8 cores it took 61 minutes in the release run, most of it in the
sign-off's DRC, mutant and gate-level runs. ``make handoff`` then took
15 seconds. ``make handoff-docs`` writes the scan port map, the slack at
the port budgets and the layout figures of the integration guide from the
routed levels, which lets you confirm that the committed documents match
your build.

Figures
~~~~~~~

The README's table of targets gives every figure of the release run with
its source. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - worst setup slack, slow corner (sign-off)
     - +0.030 ns
     - +0.116 ns
   * - worst hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.071 ns
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, VDD and VSS
     - 0.055% and 0.053%
     - 0.055% and 0.058%
   * - die
     - 1,344.96 x 710.64 um
     - 3,036.48 x 1,886.22 um, 1.61:1
   * - power, typical corner, bench workload (estimate)
     - 22.91 mW
     - 119.74 mW with the four lanes

Open items
~~~~~~~~~~

Nothing is listed in ``signoff/pending``. These items stay open, each with
its figure and reason:

- Two mutants are uncaught, the top's ``gap_fits`` stuck at 1 in
  ``record_fits`` and the lane's ``hash_bits`` without reset. Both are
  argued equivalent at the ports and not proven so.
- A record behind a marker of its own lane takes up to 13 cycles behind a
  restart and, in the latency run, 38 behind a long marker for drops; that
  case has no fixed bound. The specification counts these markers as
  contention, and the target of 12 cycles holds without contention.
- The lane's worst sign-off setup slack is +0.030 ns, on the reset's
  recovery against the 5.0 ns budget of ``rst_n``.
- Each level's SPEF is a single extraction, since the kit's extraction
  rules hold one model.
- The reference model stamps a lone marker one cycle before the RTL, with
  the same decoded record times. Release 1.1 stamps it with the cycle after
  its slot as the RTL does (commit b13446e), and its ``make model`` checks
  the marker's time field.
- The target check would misread a blocked strip that runs from one ported
  die edge to the other. The released floorplan has none. Release 1.1
  measures such a strip across its width (commit cb17937), and ``make
  targets-bad`` passes one (``targets-good-through``) and fails one 60 um
  wide (``targets-bad-column``).
- The sign-off listed its lock check as not applicable in the release run,
  so the testbench and limits were not compared with the locked copy.
- The top's logic is 18,177 cells, above the planned 12,000 and within the
  24,000 ceiling.
