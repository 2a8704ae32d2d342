Lane routing
============

Layer adjustments
-----------------

Global routing was tried with several shares kept back on each layer,
from the tree of 143 ps. Every setting routed, but some edges of the
gcell grid exceed their adjusted capacity. The router finds free tracks
for all of them, so none is a true overflow.

.. list-table:: Global routes before repair
   :header-rows: 1

   * - Metal1, Metal2, Metal3, Metal4 and Metal5
     - edges over the adjusted capacity
     - tracks over
     - worst setup (ns)
   * - 0.8, 0.65, 0.5, 0.15
     - 241
     - 686
     - -0.361
   * - 0.7, 0.6, 0.4, 0.1
     - 467
     - 751
     - -0.349
   * - 0.5, 0.5, 0.3, 0.1
     - 8
     - 10
     - -0.716
   * - 0.4, 0.5, 0.3, 0.1
     - 7
     - 8
     - -0.535
   * - 0.4, 0.5, 0.25, 0.1
     - 6
     - 6
     - -0.576

The setting of 0.4, 0.5, 0.3 and 0.1 was kept. The remaining edges lie
at the east edge's pins and at the mouth of the east column beside the
stride table.

SRAM read path
--------------

The first route stopped itself at the global route, 0.171 ns short after
repair, against its limit of 2% of the period:

.. code-block:: text

   u_history_sram.u_macro/A_DOUT[5]        5.457    6.802 ^
   rebuffer1466/X (sg13g2_buf_1)            1.085    7.887 ^   0.239 pF, slew 1.507
   u_bist.g_compare[1].captured[5]/D        0.185    8.072 ^
   slack                                            -0.167

The registers behind the value tables' data out stand in the north band,
though the tables' pins face the channel. Each data-out net therefore
runs along the channel, up the east column and back west, about 1.7 mm,
after 5.3 ns in the macro. The inputs of the same tables had 2.3 to 3.7 ns
to spare.

Moving the 352 data-out registers to the rows in front of the pins was
tried first. Their outputs then had to cross the east column instead,
and the BIST's capture registers doubled the count, since each data out
feeds two registers. Global routing failed:

.. code-block:: text

   [WARNING GRT-1285] 509 nets must cross the edge of the area from (0.0, 0.0) to (910.1, 446.4) um,
   but at these settings the router counts 347 tracks across it

The fix kept the registers and clocks each SRAM early instead. After the
tree, a buffer on an earlier level of the tree drives the SRAM's two
clock pins, and the leaf that drove them is removed. The level is the
first whose arrival lies at least 0.15 ns before the aim and whose net
has room for another load under the fanout limit of 8.

.. list-table:: SRAM clock arrival, slow corner, placement estimates
   :header-rows: 1

   * - table
     - in the tree
     - ahead of the tree
   * - stride
     - 1.23 ns
     - 0.42 ns
   * - value history
     - 1.19 ns
     - 0.38 ns
   * - difference
     - 1.19 ns
     - 0.86 ns
   * - registers, for comparison
     - 1.07 to 1.28 ns
     - 1.07 to 1.28 ns

The early clock comes in steps of one level of the tree, so the difference table
gains least. With it, the global route met setup with 0.338 ns to spare,
and detailed routing ended with no violation in 32 s.

Routed figures
--------------

.. list-table:: Final lane
   :header-rows: 1

   * - figure
     - RTL a2a2340, committed floorplan
     - RTL fa6e968, floorplan without the region
   * - global route, after repair
     - setup +0.338 ns, hold +0.101 ns, 17 edges over the adjusted capacity
     - setup +0.633 ns, hold +0.100 ns, 1 edge over the adjusted capacity
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0, with 127 diodes at the input pins
     - 0, with 127 diodes at the input pins
   * - wire
     - 1,340,015 um, 145,794 vias
     - 1,116,251 um, 140,549 vias
   * - detailed route, first pass
     - 32 s
     - 10 s
   * - setup and hold on the nominal extraction, slow and fast corners
     - +0.506 ns, +0.100 ns
     - +0.591 ns, +0.080 ns
   * - standard-cell area
     - 382,460 um2
     - 370,500 um2

Pictures
--------

The pictures show the lane of RTL fa6e968, placed without the value
predictor's region (see *Lane sign-off*). The congestion map is drawn by
OpenROAD's global router with the lane's layers and adjustments, from the
placement that went into detailed routing. The tables are blocked on
Metal1 to Metal4 and show as full.

.. image:: ../doc/images/trace_lane_routed.png
   :width: 400
   :alt: The routed lane

.. image:: ../doc/images/trace_lane_congestion.png
   :width: 400
   :alt: Congestion of the lane's global routes

Both pictures are drawn by ``make images`` from release 1.4's build of
commit b9db6ee, not from the run that this record describes.
