Whole sign-off of both levels
=============================

Both levels were taken through a whole sign-off run on the layout of
commit c33a1ec (lane east column of 190 um, top hold repair on the
extracted wires). The lane ran first, with ``--record``, then the top,
whose ``levels`` check read the lane's passing report. Each run used
four cores for the lane and eight for the top.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - wall time
   * - ``trace_lane``
     - SIGNOFF PASS
     - 28 passed, 6 not applicable
     - 21 minutes
   * - ``trace_compressor``
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 33 minutes

The first top run stopped at ``structure``, which found 24 unread inputs:
``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:11]``. None of them is read
by design, so each group is listed under ``[[allow]]`` in the top's
configuration with its reason, and the run was started again.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 18 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0], hwdata[11], hwdata[12] and 19 more

Excerpts
--------

.. code-block:: text

   SIGNOFF PASS trace_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
      drop/VDD | 0.049083 % (at most 2), 0.589 mV at clkbuf_leaf_149_clk (730.06, 915.251)
      drop/VSS | 0.044917 % (at most 2), 0.539 mV at input4703 (695.585, 926.316)
      port_skew/func/slow_1p08V_125C/clk | 0.074401 ns (at most 0.5), 0 of 1575 port registers over
      mutants all | 96.667 % (at least 85), 29 of 30 caught
      survivor 22 (all): rtl/lane/table_clear.sv:82: u_clear.difference_write stuck at 1

   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  slack        72 of 72 items passed
           note: timed by the project's Liberty views as given, not flat: trace_lane
   PASS  lvs          11 of 11 items passed
      top/trace_compressor | compared 137802 instances, 25693 nets and 575 ports
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
      drop/VDD | 0.044917 % (at most 1), 0.539 mV at ANTENNA_36 (1032.24, 1587.6)
      drop/VSS | 0.0425 % (at most 1), 0.51 mV at _30295_ (1562.4, 805.433)
   PASS  power        3 of 3 items passed
           note: each trace_lane counts with the 24.88 mW of its own run
   PASS  levels       trace_lane | build/signoff/trace_lane/report.json says PASS
      mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
      survivor 27 (all): rtl/lane/lane_input.sv:162: u_lane1.u_input.gap_fits stuck at 1

Figures
-------

Slack is the worst over every check that the mode times (setup with
recovery, hold with removal), with extracted wires, 5% derates and the
specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - lane
     - func, bist
     - +0.352
     - +0.234
     - +1.525
     - +0.080
   * - lane
     - shift
     - +24.665
     - +0.234
     - +26.608
     - +0.080
   * - top
     - func, bist
     - +0.632
     - +0.401
     - +2.683
     - +0.092
   * - top
     - shift
     - +26.341
     - +0.401
     - +28.355
     - +0.092

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - router violations
     - 0
     - 0
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0
   * - static IR drop, VDD and VSS
     - 0.049%, 0.045% (limit 2%)
     - 0.045%, 0.043% (limit 1%)
   * - power, workload at the typical corner
     - 24.88 mW
     - 126.97 mW, the four lanes included
   * - clock latency, skew, skew at port registers
     - 1.367, 0.139, 0.074 ns
     - 1.903, 0.172, 0.092 ns
   * - wire length
     - 1,098,816 um
     - 2,583,697 um
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%

Flat timing
-----------

``make flat-timing-signoff`` then timed the top with the four lanes flat
on each corner's extraction from these two runs. The worst setup path at
the slow corner, 0.463 ns, is the same in flat timing as in the lane's own
run: inside every lane, from ``u_input.fifo_count[0]`` to the enable of the
clock gate of FIFO entry 10. The lane's own worst figure, 0.352 ns, is the
recovery of ``rst_n`` against its 5.0 ns input budget, which has more
slack when the top drives it. Hold at the fast corner is the lane's own
SRAM data-in path, +0.080 ns in both.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func, bist
     - +0.463
     - +0.235
     - +2.703
     - +0.080
   * - shift
     - +26.330
     - +0.235
     - +28.372
     - +0.080

Not checked by these runs: capture in scan mode, timing with cell delays in
any simulation, and DRC inside the kit's SRAMs, which both runs take as
black boxes.
