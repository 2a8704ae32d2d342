Release 1.2
===========

ECO of the drop interrupt
-------------------------

The drop interrupt of release 1.2 was added to release 1.1's routed top by
``flow/trace_compressor/eco.tcl``, which reads the top's final database of
release 1.1 as ``make`` rebuilds it from commit 138776a's sources. The
rebuilt DEFs of both levels were the same byte for byte in every build of
this release, while the GDS files differ from build to build in the dates
that the stream writes into them. The stage maps the
patch onto the spare cells, hangs the two new flip-flops on the register
tree, holds every net that the patch does not touch and routes the rest.
Five trials were made on that database before the script took its final
form at commit ecb9029. Each took under a minute on four threads, or six
with the three seeds of a failed detailed route.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - what followed
   * - stock incremental route, the patch's nets destroyed and routed with
       every other net free
     - 0 violations, but 16 nets that the patch does not touch were
       rerouted, among them ``_01593_``, ``net1824`` and
       ``u_buffer.read_row[2]``
     - every untouched net held as special wiring during the route
   * - all 25,643 untouched nets held, each gate on the free spare nearest
       its inputs
     - 1 Metal1 spacing violation between the tie net ``spare_low_6`` and
       ``eco_no_irq`` at ``spare_nand2_6`` (group 3), left by every seed
       and by the router's mending
     - the held net ``_01593_`` runs in Metal2 over ``spare_nand2_7``'s
       input B beside it, so that tie had to reach its pin in Metal1 across
       the taken input A
   * - ``eco_irq`` placed near its inputs instead of near the port
     - routed clean, but setup missed by 0.408 ns at ``irq`` and by 0.282 ns
       at ``hrdata[2]`` (flow's extraction)
     - a ``sg13g2_nand2_1`` drove the 1 mm down the spine to the port's
       buffer with a slew of 2.45 ns, and the read's OR sat in group 8, 190
       um from the old driver
   * - each gate given a named group beside its inputs, the flip-flops'
       leaves chosen nearest the ``IRQ_STATUS`` and ``IRQ_ENABLE``
       registers
     - 2 Metal1 spacing violations at ``spare_nand2_6`` (group 3) and
       ``spare_nand2_22`` (group 11), whose input A lies under the held
       ``net7610``
     - a spare is passed over when an input of it, or an input of a tied
       spare beside it at their common edge, has no Metal2 track free of
       other nets above it
   * - that rule, at commit ecb9029
     - 0 violations, setup +0.579 ns and hold +0.102 ns (flow's extraction),
       ``hrdata[2]`` +0.592 ns
     - kept

.. code-block:: text

   eco: spare_nand2_5 passed over, an input of it or of a tied neighbour lies under other nets' Metal2
   eco: 25642 nets held with 574015 shapes
   eco: detailed route with seed 0 leaves violations on 0 nets:
   PASS eco check: only the 21 spares of the patch and 2 moved loads changed
   eco: setup 0.579 ns, hold 0.102 ns

The final irq path leaves the old driver (``sg13g2_inv_2``) on the long wire
down the spine and ORs the drop term in group 0, 100 um from the port's
buffer. The status and the enable meet in group 2 on the way. The read's OR
sits in group 9, 25 um from the old driver of ``hrdata[2]``, so the repair
inverters of release 1.1 drive the rest of that path as before.

Clock leaves
~~~~~~~~~~~~

Every leaf of the top's register tree within 240 um of the interrupt
registers has eight sinks, the cells' fanout limit, and the leaves with
fewer sinks nearby hang behind clock gates, which a free-running register
must not use. The stage takes only leaves that reach ``clk`` through
buffers alone, feed no lane, have at most seven sinks, and whose sinks all
arrive inside the window of the port registers at both corners. The
figures come from ``build/trace_compressor_eco/reports/eco_clock.rpt``.

.. code-block:: text

   port registers 1323 slow 1.963-2.132 fast 0.760-0.825 ns
   chosen clknet_leaf_10_clk sinks 7 distance 247.4 um
   flop status spare_flop_10 group 10 leaf clknet_leaf_10_clk reset net10011
   chosen clknet_leaf_17_clk sinks 7 distance 329.9 um
   flop enable spare_flop_3 group 3 leaf clknet_leaf_17_clk reset net5392
   after routing, on extracted wires
   clock_pin spare_flop_10 net clknet_leaf_10_clk fanout 8 slew 0.128 arrival slow 2.086 fast 0.808
   clock_pin spare_flop_3 net clknet_leaf_17_clk fanout 8 slew 0.143 arrival slow 2.113 fast 0.817
   skew spare_flop_10 to the leaf's other 7 sinks -0.000 to 0.001 ns, hold slack at D 0.389 ns, setup 2.051 ns
   skew spare_flop_3 to the leaf's other 7 sinks 0.002 to 0.003 ns, hold slack at D 0.271 ns, setup 2.715 ns

No hold or setup repair was needed, so no spare went to timing.

Whole run at 9418b18
--------------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 9418b18, with an empty build folder, and took 133
minutes of wall time (user time 612 minutes). It built both levels of
release 1.1 from their sources, made the patched copy and its synthesis
and the ECO on the routed top, ran the whole sign-off of the lane, of
release 1.1's top and of the ECO's top, and then every one of the project's
own scripts, those on the ECO's top and the mask comparison with its cases
included. The rebuilt DEFs of both levels equal those of the trials byte
for byte. The record option added the ECO's figures to
``runs/signoff.csv`` and left those of both levels as they were.

.. code-block:: text

   SIGNOFF PASS trace_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_compressor: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trace_compressor_eco: 31 passed; not applicable: rebuilt, faults, record
   flat timing: 24 passed, 0 failed
   targets: 7 passed, 0 failed, 1 reported
   signoff-eco-scripts: every own script passed on the ECO's top
   PASS 38 layers compared, 9 differ, 0 outside the allowed layers, 0 not compared
   PASS the check refused a standard cell moved by one site
   PASS the check refused an NWell square added to the top cell
   PASS the check passed a Metal3 square added to the top cell and listed Metal3
   signoff: every level, the ECO and every own script passed

The lock check passed at every level. The ECO's frozen check passed on all
eight items against release 1.1's routed top, with the two new sinks of
the register tree excepted, and gave 0 cells added, removed, moved and
resized and 52 nets rerouted. Its bench gave ``bench_drop_irq_cases`` 19,
and its mutant check caught 100% of the mutants of the patched RTL and
100% of the control mutants. The top's mutant check of release 1.1's RTL
caught 100%, the lane's 96.7% (``hash_bits`` survives).

``make handoff`` in the same checkout then wrote every view of both levels
and of the ECO's top in 60 seconds, and the ECO's abstract is equal to
release 1.1's byte for byte:

.. code-block:: text

   handoff: every view written
   PASS lef bytes: equal to build/trace_compressor/trace_compressor.lef, 305044 bytes, 1 macro with 575 pins

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ns, WNS and TNS 0 in every row. Release 1.1's top and the
ECO's top come from the same run.

.. list-table::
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
   * - flat, lane and release 1.1's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.267
     - +0.263
     - +2.663
     - +0.088
   * - flat, lane and ECO's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.220
     - +0.263
     - +2.662
     - +0.088
   * - flat, lane and release 1.1's top (sign-off's extraction)
     - ``shift``
     - +25.749
     - +0.263
     - +28.198
     - +0.088
   * - flat, lane and ECO's top (sign-off's extraction)
     - ``shift``
     - +25.702
     - +0.263
     - +28.158
     - +0.088

The ECO's top's worst setup path in its own run is the packer's
``u_packer.ring_end[0]`` to ``u_packer.ring[454]``, 25 ps worse than in
release 1.1, whose two clock leaves each gained a sink. In flat timing the
worst is now ``u_buffer.read_sram[1]`` to ``hrdata[2]`` through the new OR,
at +0.220 ns. The two changed ports, in the sign-off's ``func`` mode:

.. list-table::
   :header-rows: 1

   * - port
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``hrdata[2]``, release 1.1
     - +0.743
     - +1.164
     - +2.850
     - +0.446
   * - ``hrdata[2]``, ECO
     - +0.449
     - +1.389
     - +2.742
     - +0.530
   * - ``irq``, release 1.1
     - +2.398
     - +1.333
     - +3.579
     - +0.491
   * - ``irq``, ECO
     - +1.170
     - +1.620
     - +3.259
     - +0.570

Other figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top
     - ECO's top
   * - power, typical corner, workload (estimate)
     - 119.79 mW
     - 119.83 mW
   * - static IR drop
     - 0.190%
     - 0.190%
   * - port skew (sign-off)
     - 0.088 ns
     - 0.085 ns
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - registers
     - 2,533
     - 2,535

Not run: ``make mutant-proofs``, which stays a listed miss for
``hash_bits`` and runs on its own, and ``make antenna-strict`` on the ECO's
GDS, which takes over half an hour. The sign-off's antenna check passed on
the ECO's routed wires.
