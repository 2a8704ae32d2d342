Release 1.1
===========

Whole run at 138776a
--------------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 138776a, with an empty build folder, and took 69 minutes
of wall time beside other runs on the same machine. It built both levels
from the RTL to GDS, in 4 minutes for the layout stages, ran the whole
sign-off of the lane and then of the top, and then every one of the
project's own scripts.

.. code-block:: text

   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS outline: 2936.64 x 1833.30 um, area 5,383,742 um2, limit 5,400,000 um2; aspect 1.60:1, target 1.6:1, band 1.5-1.7
   PASS channels: widest 38.4 um (u_lane0 to logic toward u_lane3), limit 40 um, 24 strips, 0 wider
   targets: 7 passed, 0 failed, 1 reported
   PASS gate bist march: bist_cycles 2570, 16 of 16 macros pass
   flat timing: 24 passed, 0 failed
   signoff: both levels and every own script passed

The lock check passed at both levels, so the testbench and the limits were
compared with the locked copy. In the run of 285e10c below, the sign-off
listed the lock as not applicable, because that checkout was made where the
locked copy could not be found. The record option wrote
``runs/signoff.csv`` again with the same content as the committed file, so
the recorded figures of both levels equal those of the run of 285e10c, and
the tables below hold for both runs.

``make handoff`` in the same checkout wrote every view in 35 seconds and
checked both levels' abstracts and timing views. ``make images`` gave the
committed pictures byte for byte. ``make handoff-docs`` gave the committed
documents with the same figures, and changed only their commit line from
"2fc6706 with local changes to its sources" to 138776a (commit fc75c8b).

Run at 285e10c
--------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 285e10c, with an empty build folder, and took 84 minutes
of wall time beside other runs on the same machine. It built both levels
from the RTL to GDS on the floorplan of the run record *Top outline of
release 1.1*, with spare and decap cells at both levels, ran the whole
sign-off of the lane and then of the top, and then the project's own
scripts. The record option wrote ``runs/signoff.csv``, committed as
e2b46d5.

.. code-block:: text

   SIGNOFF PASS trace_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3075 s
   PASS  lvs          11 of 11 items passed, 1495 s
   FAIL clock trace_lane: not measured: .../clock_trace_lane.txt:3904: arrival -inf
   FAIL clock trace_compressor: not measured: .../clock_trace_compressor.txt:2536: arrival -inf
   signoff: a level or an own script failed, see above

Every own script passed but the targets check, whose clock items failed to
read the arrival of ``spare_flop_0/CLK``, a spare flip-flop with its clock
tied low. The check had been written before the levels had spares.
Commit 2fc6706 writes such registers as unclocked, accepts only spare
flip-flops among them, and refuses any other (``targets-bad-unclocked``).
The checkout was then moved to 2fc6706. Synthesis ran again, since
``tools/tools.mk`` had changed, and gave byte-equal netlists, so no layout
stage ran. ``make -k scan-shift reset-x reset-x-rtl flat-timing
flat-timing-signoff gate-bist targets`` then passed in 2 minutes:

.. code-block:: text

   PASS outline: 2936.64 x 1833.30 um, area 5,383,742 um2, limit 5,400,000 um2; aspect 1.60:1, target 1.6:1, band 1.5-1.7
   PASS channels: widest 38.4 um (u_lane0 to logic toward u_lane3), limit 40 um, 24 strips, 0 wider
   PASS lane utilization: 56.0% placed, before the clock tree, band 54-58%; routed 59.4% with clock-tree and repair buffers
   INFO top utilization: placed 46.6% with clock-tree and repair buffers, 39.2% without (0 tree and 5844 repair cells)
   PASS clock trace_lane: 955 port registers, insertion 1.299 to 1.442 ns, skew 0.143 ns; ... margin 0.132 ns
   PASS clock trace_compressor: 1481 port registers, insertion 1.963 to 2.116 ns, skew 0.153 ns; ... margin 0.137 ns
   targets: 7 passed, 0 failed, 1 reported
   PASS gate bist march: bist_cycles 2570, 16 of 16 macros pass
   flat timing: 24 passed, 0 failed

``make handoff`` in the same checkout wrote 24 views in 37 seconds, and
checked both levels' abstracts and timing views. ``make handoff-docs`` and
``make images`` wrote the generated documents and pictures, committed as
ea977c4. No whole run from a clean checkout of 2fc6706 was made, and the whole
run of 138776a above takes its place.

Slack, in ns, worst over all paths. WNS and TNS are 0 in every row.

.. list-table::
   :header-rows: 1

   * - timing
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane (sign-off)
     - ``func``, ``bist``
     - +0.603
     - +0.263
     - +1.554
     - +0.095
   * - lane (sign-off)
     - ``shift``
     - +24.896
     - +0.263
     - +26.672
     - +0.095
   * - top (sign-off)
     - ``func``, ``bist``
     - +0.290
     - +0.286
     - +2.611
     - +0.088
   * - top (sign-off)
     - ``shift``
     - +25.971
     - +0.286
     - +28.262
     - +0.088
   * - flat, sign-off's extraction
     - ``func``, ``bist``
     - +0.267
     - +0.263
     - +2.663
     - +0.088
   * - flat, sign-off's extraction
     - ``shift``
     - +25.749
     - +0.263
     - +28.198
     - +0.088
   * - flat, flow's extraction
     - ``func``, ``bist``
     - +0.523
     - +0.215
     - +2.653
     - +0.096
   * - flat, flow's extraction
     - ``shift``
     - +26.005
     - +0.215
     - +28.229
     - +0.096

Flat timing now sets each mode beside the levels' own final reports at the
slow corner, for example ``func setup flat 0.267 lane 0.706 top 0.599, hold
flat 0.263 lane 0.215 top 0.276`` on the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - LVS opens, shorts, port faults
     - 0, 0, 0
     - 0, 0, 0
   * - static IR drop, VDD and VSS
     - 0.043%, 0.046% (limit 2%)
     - 0.190%, 0.124% (limit 1%)
   * - die
     - 1,344.96 x 710.64 um, 955,782 um2
     - 2,936.64 x 1,833.30 um, 5,383,742 um2, 1.60:1
   * - utilization
     - 56.0% placed, 59.4% routed
     - 46.6% placed, 48.4% routed, of the rows open to the top's cells
   * - widest strip without logic
     -
     - 38.4 um
   * - scan chains
     - 7 x 488 and 1 x 485
     - 7 x 317 and 1 x 314
   * - spare cells
     - 160 in 20 groups
     - 240 in 30 groups
   * - decap cells, decap_8 and decap_4
     - 13,720 and 3,165
     - 36,632 and 5,797
   * - port skew at the registers (sign-off)
     - 0.124 ns
     - 0.088 ns
   * - power, typical corner, bench workload
     - 22.84 mW
     - 119.79 mW
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
   * - latency without contention, behind a restart, a gap marker, a drop
       marker (cycles)
     - 12, 13, 12, 38
     - 12, 13, 12, 38

The top's drop rose from 0.058% to 0.190% of VDD. Its worst point lies at
repair buffers in the port rows at the north edge, over the spine, where
the flow reports TopMetal1 stripes without a via to the TopMetal2 stripe
above them (PDN-0110). It stays well under the 1% limit and was not
changed.

No violation was left for an ECO: the router, DRC, LVS, antenna, slew,
capacitance and fanout checks and every timing check were clean at both
levels on the routed databases, so the scripted ECO stage was not needed.
