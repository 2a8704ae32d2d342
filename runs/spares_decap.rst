Spare and decap cells
=====================

Release 1.0 had no spare cells, so no late fix could be made in metal
only, and no decap cells, because the route scripts said that the kit's
decap cells break the Metal1 spacing rule (M1.b).

Spare cells
-----------

Placement now adds groups of spare cells after the scan chains are
stitched, 1% of the cells placed by then, on a square grid over the rows
open to logic (floorplan document, section Spare cells). A trial on the
1.0 layout passed every check of ``signoff run --only`` that reads the
layout or the netlist at each level with the spares in: size, equivalence,
RTL, structure, crossings, placement, macros, grid, routing, antenna,
power, IR drop, LVS, corners, parasitics, slack, clocks, electrical,
constrained and gate-level simulation. In the release run the
lane has 160 spares and the top 240.

The targets check's clock items then failed in the release run, because a
spare flip-flop's clock is tied and its arrival reads -inf (run record
*Release 1.1*). The check now leaves spare flip-flops out and refuses any
other register without a clock.

Decap cells
-----------

To find the marker behind the route scripts' comment, the routed lane of
release 1.0 was filled again with decap cells after detailed routing, the
arrangement that the comment had warned against (12,738 decap cells), and
run through the sign-off's DRC and routing checks:

.. code-block:: text

   PASS  drc  3 of 3 items passed: ran 862 KLayout rules, 0 markers
   PASS  routing: 0 violations, 0 shorts, 0 of 17331 signal nets open

No M1.b marker appeared, so the fault that the comment named was not
reproduced, and no cell, rule or place can be given for it. The layout
scripts now place decap cells before detailed routing, as the kit's notes
advise, so that the router routes round them, and fill the gaps with plain
fill cells. In the release run the lane holds 16,885 decap cells and the
top 42,429, and the sign-off's DRC found 0 markers at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - spare cells, lane and top
     - 0, 0
     - 160, 240
   * - decap cells, lane and top
     - 0, 0
     - 16,885, 42,429
   * - DRC markers, lane and top
     - 0, 0
     - 0, 0
   * - router violations, lane and top
     - 0, 0
     - 0, 0
   * - sign-off setup, slow, lane and top (ns)
     - +0.030, +0.116
     - +0.603, +0.290
