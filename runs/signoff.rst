Whole sign-off of both levels
=============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
333e819. It built both levels from the sources to GDS and the lane's views,
ran the whole sign-off of the lane and then of the top, each on eight
cores, and then every own script. It took 60 minutes and ended:

.. code-block:: text

   SIGNOFF PASS trace_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 24 passed, 0 failed
   PASS gate bist march: bist_cycles 2570, 16 of 16 macros pass
   targets: 7 passed, 0 failed
   signoff: both levels and every own script passed

The run wrote ``runs/signoff.csv``. Commits after 333e819 change no RTL,
testbench, constraint or layout script.

An earlier pair of whole runs, on the layout of commit c33a1ec before the
third review's fixes, also passed both levels. Its top run had first
stopped at ``structure``, which found 24 unread inputs:
``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:11]``. None of them is read
by design, so each group is listed under ``[[allow]]`` in the top's
configuration with its reason.

Excerpts
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed
      setup/func/slow_1p08V_125C | 0.2895 ns (at least 0), u_input.fifo_count[3]$_DFFE_PN0P_/Q to u_input.entry_time[34]$_DFFE_PN0P_/D
      hold/func/fast_1p32V_m40C | 0.084619 ns (at least 0), u_stride.stride_entry_new[3]$_DFF_P_/Q to u_stride_sram.u_macro/A_DIN[3]
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
      drop/VDD | 0.052 % (at most 2), 0.624 mV at input5336 (726.262, 922.655)
      drop/VSS | 0.046417 % (at most 2), 0.557 mV at _13129_ (793.589, 925.828)
      mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
      mutants control | 95 % (at least 70), 19 of 20 caught

   PASS  slack        72 of 72 items passed
           note: timed by the project's Liberty views as given, not flat: trace_lane
      setup/func/slow_1p08V_125C | 0.40614 ns (at least 0), u_ahb.flush$_DFF_PN0_/Q to u_merge.g_entry[2].u_spare_gate.u_cell/GATE
      hold/func/fast_1p32V_m40C | 0.11935 ns (at least 0), u_merge.g_entry[2].spare_delta_q[11]$_DFF_P_/Q to u_merge.g_entry[2].head_data_q[13]$_DFF_P_/SCD
   PASS  lvs          11 of 11 items passed
      top/trace_compressor | compared 138763 instances, 25976 nets and 575 ports
   PASS  drc          3 of 3 items passed
      drop/VDD | 0.039167 % (at most 1), 0.47 mV at max_length6858 (1025.83, 1587.88)
      drop/VSS | 0.0355 % (at most 1), 0.426 mV at _19254_ (1363.25, 1773)
   PASS  levels       trace_lane | build/signoff/trace_lane/report.json says PASS
      mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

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
     - +0.289
     - +0.234
     - +1.543
     - +0.085
   * - lane
     - shift
     - +24.447
     - +0.235
     - +26.512
     - +0.085
   * - top
     - func, bist
     - +0.406
     - +0.375
     - +2.626
     - +0.119
   * - top
     - shift
     - +26.038
     - +0.375
     - +28.290
     - +0.119
   * - flat, both levels
     - func, bist
     - +0.289
     - +0.235
     - +2.630
     - +0.085
   * - flat, both levels
     - shift
     - +25.919
     - +0.235
     - +28.267
     - +0.085

The flat rows come from ``flat-timing-signoff``, on each corner's own
extraction from the two runs. Its worst paths are the lane's own: setup
from ``u_input.fifo_count[3]`` to the time of the entries leaving the FIFO,
and hold into a stride SRAM's data-in pins. ``flat-timing``, on the
flow's single extraction, gives +0.399 and +0.208 ns at the slow corner and
+2.581 and +0.094 ns at the fast one.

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
     - 0.052%, 0.046% (limit 2%)
     - 0.039%, 0.036% (limit 1%)
   * - power, workload at the typical corner
     - 22.35 mW
     - 116.15 mW, the four lanes included
   * - clock latency, skew, skew at port registers
     - 1.288, 0.136, 0.078 ns
     - 1.950, 0.188, 0.111 ns
   * - logic cells, registers
     - 12,172, 3,901
     - 18,177, 2,533
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 100%

.. list-table:: Own scripts in the same run
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - lane 7 chains of 488 and 1 of 485; top 7 of 317 and 1 of 314, and
       the 32 lane chains again through the four lanes; all shift
   * - reset from X
     - no control output unknown after reset, on both netlists and the RTL
   * - gate-level BIST
     - 2,570 cycles, 16 of 16 macros pass
   * - targets
     - lane utilization 56.0% placed (59.4% routed), channels 38.0 to
       38.3 um, outline 3,150.24 x 1,984.50 um (1.59:1), port-register
       skew 0.142 ns in the lane and 0.196 ns at the top

Not checked by these runs: capture in scan mode, timing with cell delays in
any simulation, and DRC inside the kit's SRAMs, which both runs take as
black boxes. The power figures are estimates from the typical corner on the
bench's workload, without glitches.
