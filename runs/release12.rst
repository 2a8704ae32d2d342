Release 1.2
===========

ECO of the drop interrupt
-------------------------

The drop interrupt of release 1.2 was added to release 1.1's routed top by
``flow/trace_compressor/eco.tcl``, which reads the top's final database of
release 1.1 as ``make`` rebuilds it from commit 138776a's sources, whose
top GDS had the SHA-256 sum 721e6ef743c6...21ab in these trials. The stage maps the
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
