Release 1.3
===========

Release 1.2 at 6.666 ns
-----------------------

Release 1.2's routed databases, as commit 9418b18 rebuilds them, were timed
at 6.666 ns before anything was changed for the 150 MHz grade. The lane ran
``signoff run signoff/trace_lane_150.toml --only timing`` and the ECO's top
ran the same group under a copy of its configuration that included the
150 MHz limits. Both runs extracted the wires themselves, and every mode
and corner was timed. ``verify/grade/path_classes.tcl`` then sorted every
endpoint's worst path at the slow corner in ``func`` on that extraction
into the classes below, at each level alone and with the four lanes flat in
the top. ``bist`` gave the same figures as ``func``, hold passed at every
corner (lane +0.095 ns, top +0.088 ns), and ``shift`` keeps its 40 ns
period.

.. code-block:: text

   lane  setup/func/slow   -0.14153 ns  u_input.gap_count[5] to u_input.marker_time[39]; 22 of 8253 endpoints miss
   lane  recovery/func/slow -0.24861 ns rst_n to u_input.gap_count[32]; 208 of 752 endpoints miss
   lane  output_setup/func/slow -0.011275 ns  u_input.fifo_count[0] to lane_idle
   top   setup/func/slow   -0.58677 ns  u_packer.ring_end[0] to u_packer.ring[454]; 366 of 6420 endpoints miss
   top   output_setup/func/slow -0.40281 ns  u_buffer.read_sram[1] to hrdata[2]; 18 of 75 endpoints miss
   top   min_period/func/slow -0.08626 ns  u_lane0/clk, from the lane's view
   flat  slow func setup: -0.632 ns, TNS -87.545 ns, 493 violating endpoints

The table is the plan of the 150 MHz grade. Each change for the grade
names its row. Counts are failing endpoints, and the worst slack is the
sign-off's where it reported the class, else the class script's on the
sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 18 9 9 30 29

   * - row
     - class
     - failing
     - worst ns
     - cause
     - planned fix
   * - P1
     - lane reset recovery, ``rst_n`` to the lane's registers
     - 208 (lane)
     - -0.249
     - The lane's budget of 5.0 ns leaves 1.441 ns inside the lane, which
       needs 1.69 ns. Flat, the same paths pass by +0.367 ns, so the top
       uses about 4.39 ns of the 6.441 ns, its 3.0 ns budget included.
     - Derive the lane's ``rst_n`` budget at 150 MHz again (4.6 ns) and
       leave the logic alone.
   * - P2
     - lane input counters, ``gap_count`` through the marker entry and the
       FIFO bypass to ``marker_time``
     - 23 (lane), 92 (flat)
     - -0.141
     - A 40-bit increment, the entry multiplexer and the bypass of an empty
       FIFO, sized by repair at 7.518 ns.
     - Synthesize and repair at 6.666 ns. If that is short, precompute the
       incremented count.
   * - P3
     - lane outputs, ``lane_idle`` and the record port
     - 4 (lane)
     - -0.098
     - ``lane_idle`` has 4.0 ns of budget, where flat it passes by 2.878 ns.
       ``rec_data`` misses by 0.025 ns on 3.5 ns.
     - Give the status outputs 3.0 ns at 150 MHz, and repair the record
       port at 6.666 ns.
   * - P4
     - packer ring, ``ring_end`` through each item's start to the ring and
       the buffer SRAMs' inputs
     - 353 (top)
     - -0.587
     - The item start adder and the slot decode were sized at 7.518 ns. A
       ``sg13g2_nor3_1`` on the worst path drives 78 fF with a 1.52 ns
       slew, 1.40 ns of the path.
     - Synthesize and repair at 6.666 ns. Then duplicate or precompute the
       ring end's decode, off the trace path's cycle count.
   * - P5
     - AHB-Lite read data, ``read_sram`` and ``phase_buffer`` through the
       read multiplexer to ``hrdata`` at the south pins
     - 23 (top), 32 (flat)
     - -0.403 (sign-off), -0.632 (flat)
     - The path runs from the ``data_out`` registers beside the buffer
       SRAMs at both ends of the band to the middle of the spine and down to
       the south edge, about 4.07 ns against a window of 3.441 ns. The
       select fans out to 256 inputs through 0.7 ns of buffers.
     - Synthesize at 6.666 ns, duplicate the read select, place the read
       multiplexer's last stage at the spine, and buffer the bus on the upper
       layers. Planned skew stays inside the 500 ps port window.
   * - P6
     - buffer BIST comparison, ``pattern_returned`` to ``bist_fail``
     - 13 (top)
     - -0.380
     - The 64-bit comparison of each macro's data was sized at 7.518 ns.
     - Synthesize and repair at 6.666 ns.
   * - P7
     - record buses, ``head_pointer`` in a lane to the merge's
       ``head_units_q``
     - 3 (flat)
     - -0.121
     - Lane 3's record port alone; each level passes on its budget.
     - Re-lay out the lane at 6.666 ns and check flat.
   * - P8
     - the lane's minimum period in its Liberty view
     - 4 (top)
     - -0.086
     - The view carries the lane's own worst internal path.
     - Closes with P2 and P3 once the lane's views are written again.

The rest passed at 6.666 ns on release 1.2's layout: the SRAM capture
registers (lane +1.122 ns, top +0.125 ns, ``u_buffer.u_sram1`` to
``data_out``), the predictors' loop (+0.178 ns), reset recovery at the top
(+0.283 ns) and BIST into the lanes' macros.

Closing the 150 MHz grade
-------------------------

Both levels were laid out to ``func_150.sdc`` from the first run on, with
synthesis working to the same constraints. The lane closed in its first
run: sign-off's timing group passed at 6.666 ns with setup +0.001 ns on a
clock gate's enable (``u_input.read_pointer[1]`` to ``g_entry[10]``) and
hold +0.059 ns. The lane's ECO stage later resized two cells on that path,
and the lane's margin rose to +0.079 ns.

The top needed the trials below. Figures are the worst setup slack at the
slow corner in ``func``, at global route unless the row says otherwise, from
``verify/grade/path_classes.tcl`` on the stage's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - trial
     - result
     - what followed
   * - release 1.3's RTL laid out at 6.666 ns, no other change
     - -0.624 ns, 19 endpoints. Read data -0.734 ns (an ``inv_2`` driving
       a 1 mm wire out of the west SRAMs' pin channel took 1.43 ns), packer
       ring -0.524 ns, SRAM capture -0.110 ns. The repairs' nets detoured
       round 53 overflowing gcell edges at the west channel's mouth.
     - read the congestion map: the west pin channel was full of the
       packer's registers, where release 1.2 had held the slave there
   * - placement regions for the packer's and the slave's registers
     - global routing overflowed (up to 461%). The placer closes a region
       to every other cell, so the rest was packed outside.
     - regions dropped
   * - the pin channels limited to 50% cell density
     - -0.259 ns on release 1.3's first netlist, -0.485 ns at 30%, and
       -0.429 ns with the read-port change below. The data outputs'
       registers were pushed away from their SRAMs: capture -0.659 ns.
     - each SRAM's output register placed at its data pin
   * - P5 in the RTL: one-hot read select, no select at ``hrdata``
     - read data -0.046 ns, from -0.734 ns
     - kept
   * - output registers at their pins, no density limit
     - SRAM capture +0.560 ns; -0.611 ns overall, read data -0.435 ns on
       one net rerouted through the channel's mouth
     - a second round of repair on the repaired routes
   * - second setup repair after the slew repair, and a second round after
       the antenna diodes
     - -0.093 ns at global route; the flow's final timing -0.002 ns. At
       sign-off, -0.402 ns on the packer's paths to ``A_BM``, through gates
       that drove 270 to 340 fF with 1.1 to 1.7 ns of slew, and -0.137 ns on
       ``hrdata``
     - a slew limit of 0.6 ns for the top's repairs, under the kit's
       2.5 ns
   * - slew limit; P4 in the RTL: the partial word's mask registered, one
       copy for each pair of SRAMs
     - global route -0.091 ns. The lane's ECO stage resized 2 cells, and
       the top's found nothing under 0 ns. At sign-off, one endpoint short:
       ``ring_end[1]`` to ``partial_mask_west[1]`` -0.125 ns, a chain of
       inverters on a 1.5 mm wire that the stage read 0.27 ns better
     - the top's ECO stage repairs everything under 0.3 ns
   * - the top's ECO stage repairing everything under 0.3 ns, and every
       signal pin placed from release 1.2's abstract, since the pin placer
       had moved 365 of them with the new netlist
     - global route +0.033 ns; the stage resized 102 cells, from +0.163 ns
       to +0.242 ns on its own extraction. Sign-off's timing group passed
       at both periods: setup +0.216 ns at 6.666 ns and +1.068 ns at
       7.518 ns, hold +0.082 ns. All 575 pins equal release 1.2's.
     - the recording runs of all four configurations

The grid's 100 PDN-0110 warnings were read in the same floorplan log. 72
were TopMetal1 stripes over the north lanes, which restarted 3.28 um above
the lanes' edge and overlapped the VSS strap at y 1797.94 um by 0.26 um,
less than the 1.9 um that a TopVia2 needs. Each had its vias at the next
VSS strap up. A 3 um halo over the lanes' north edge starts them clear of
that strap, and the 72 warnings went, with no other supply wire changed.
The other 28 lie where the first VSS strap overlaps 14 VSS pins of each
south lane by 0.39 um. The strap is one of release 1.2's supply pins, and
every such lane pin has vias to 18 other straps, so they stay with that
reason in the floorplan script.

Recording runs
--------------

At commit 7427276, in a working checkout with the build of commit 4cca36f's
flow, each configuration ran whole with ``--record``, the lanes' first:

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR drop
   * - ``trace_lane_150``
     - +0.079
     - +0.059
     - 25.58
     - 0.065%
   * - ``trace_lane``
     - +0.275
     - +0.059
     - 22.68
     - 0.058%
   * - ``trace_compressor_150``
     - +0.216
     - +0.082
     - 137.56 with the lanes
     - 0.202%
   * - ``trace_compressor``
     - +1.068
     - +0.082
     - 121.98 with the lanes
     - 0.179%

On the same build, flat timing on the sign-off's extraction passed at
both periods (24 passed, 0 failed each): setup +0.079 ns at 6.666 ns and
+0.931 ns at 7.518 ns, hold +0.060 ns at the fast corner. The gate-level
BIST, scan shift, reset checks, targets check and pin comparison passed,
and ``make handoff`` wrote all 28 views.

The ECO's rows were taken out of ``runs/signoff.csv`` before these runs,
since its configuration left main with the metal-only ECO. ``make
path-classes`` then found no failing endpoint in any class at 6.666 ns, at
either level alone or flat (release notes, section *Release 1.3*).

Release run
-----------

A clean clone of commit 004e727 with an empty build folder ran ``make
signoff SIGNOFF_CORES=12`` once. It built both levels from the sources,
with the same figures as the recording runs, and ended with rc=0 in 117
minutes:

.. code-block:: text

   SIGNOFF PASS trace_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_compressor_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trace_compressor: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: 24 passed, 0 failed        (each of the four flat runs, both periods)
   PASS gate bist march at 6.666 ns: bist_cycles 2570, 16 of 16 macros pass
   PASS gate bist march at 7.518 ns: bist_cycles 2570, 16 of 16 macros pass
   lef compare: 3 passed, 0 failed         (575 of 575 pins equal to release 1.2's)
   signoff-scripts: every own script passed
   signoff: every configuration and every own script passed

The record check passed in every configuration: setup, hold, power and IR
drop came out as in the recording runs (lane +0.079 and +0.275 ns, top
+0.216 and +1.068 ns, hold +0.059 and +0.082 ns, top power 137.56 and
121.98 mW, IR drop 0.202% and 0.179%).

``make handoff`` in the same checkout wrote all 28 views, the 150 MHz
grade's ``func_150`` and ``bist_150`` constraints of both levels beside the
133 MHz ones, with one set of Liberty views, and the pin comparison found
all 575 pins of the top equal to release 1.2's.
