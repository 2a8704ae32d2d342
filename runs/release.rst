Release 1.0
===========

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 40cde0c, with an empty build folder, and took 61 minutes
of wall time. It built both levels from the RTL to GDS on the band
floorplan, ran the whole sign-off of the lane and then of the top, and
then every one of the project's own scripts. ``make handoff`` in the same
checkout wrote the 20 hand-off views in 15 seconds. The record option
wrote ``runs/signoff.csv``, committed as 00e0080, since the band floorplan
and the latency run's new figures moved the recorded figures.

.. code-block:: text

   SIGNOFF PASS trace_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  lvs          11 of 11 items passed, 854 s
   PASS channels: widest 38.4 um (u_lane0 to logic toward u_lane3), limit 40 um, 24 strips, 0 wider
   PASS outline: 3036.48 x 1886.22 um, aspect 1.61:1, target 1.6:1, band 1.5-1.7
   PASS gate bist march: bist_cycles 2570, 16 of 16 macros pass
   signoff: both levels and every own script passed
   handoff: every view written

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
     - +0.030
     - +0.237
     - +1.391
     - +0.076
   * - lane (sign-off)
     - ``shift``
     - +24.740
     - +0.237
     - +26.656
     - +0.076
   * - top (sign-off)
     - ``func``, ``bist``
     - +0.116
     - +0.313
     - +2.483
     - +0.071
   * - top (sign-off)
     - ``shift``
     - +25.840
     - +0.313
     - +28.227
     - +0.071
   * - flat, sign-off's extraction
     - ``func``, ``bist``
     - +0.115
     - +0.238
     - +2.503
     - +0.071
   * - flat, sign-off's extraction
     - ``shift``
     - +25.643
     - +0.238
     - +28.262
     - +0.071
   * - flat, flow's extraction
     - ``func``, ``bist``
     - +0.317
     - +0.206
     - +2.494
     - +0.085
   * - flat, flow's extraction
     - ``shift``
     - +25.853
     - +0.206
     - +28.188
     - +0.085

The lane's worst setup slack is the recovery of its reset, from ``rst_n``
against the 5.0 ns budget to the difference table's clear bits at the far
corner of the wider lane (the narrower lane of commit 333e819 had
+0.289 ns). In flat timing the top drives
``rst_n`` from its own reset tree, and the worst path of either level is
then the packer's ring at +0.115 ns.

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
     - 0.055%, 0.053% (limit 2%)
     - 0.055%, 0.058% (limit 1%)
   * - die
     - 1,344.96 x 710.64 um, 955,782 um2
     - 3,036.48 x 1,886.22 um, 5,727,469 um2, 1.61:1
   * - utilization
     - 55.6% placed, 59.1% routed
     -
   * - widest strip without logic
     -
     - 38.4 um
   * - scan chains
     - 7 x 488 and 1 x 485
     - 7 x 317 and 1 x 314
   * - port skew at the registers (sign-off)
     - 0.069 ns
     - 0.096 ns
   * - power, typical corner, bench workload
     - 22.91 mW
     - 119.74 mW
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
   * - latency without contention, behind a restart, a gap marker, a drop
       marker (cycles)
     - 12, 13, 12, 38
     - 12, 13, 12, 38

No violation was left for an ECO: the router, DRC, LVS, antenna, slew,
capacitance and fanout checks were clean at both levels on the first
routed database of the band floorplan, so the scripted ECO stage was not
needed. A run of the same flow one commit earlier (604f047, with the
previous latency run) gave the same layout figures and failed only the
record check, whose figures it had moved.
