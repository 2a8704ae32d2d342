Outline
=======

The first routed top was 2,961.12 x 2,165.94 um, 1.37:1 against the
required 1.6:1. Its lanes were 910.08 x 1,035.72 um. A lane's width was the
macro, its keep-out and an east column of 95 um, and its height followed
from the cell area at 56% utilization. The lane holds 3,945 registers where
the plan counted 2,550, so the extra area all went into height, and the
die's height is two lane heights.

The die's width is two lane widths plus the spine, and its height two lane
heights plus a channel and the port rows. At a fixed lane area each
micrometre of lane width adds 2 um to the die's width and takes about
1.9 um from its height. The east column was widened to 190 um, the
narrowest that gives 1.59:1 after rounding to whole rows (180 um gives
1.57:1). The macro stack is unchanged, so the north band becomes wider and
shorter, and the east column, which carries every net between the north
band and the value predictor's channel, has twice the room.

.. code-block:: text

   lane core: cells 325061 um2 after the scan swap, 347815 um2 placed, macros 279542 um2, core 984.48 x 918.54 um
   top die: 3150.24 x 1976.94 um, lanes 1004.64 x 941.22 um, spine 1044.48 um

The first route of the wider top missed hold by 2 ps at a buffer SRAM's
data-in pin. The SRAM's hold time at the slow corner is 0.93 ns and grows
with the input slew, and the slew repair on the extracted wires had moved
the slew after the last hold repair.

.. code-block:: text

   u_buffer.u_sram0.u_macro/A_DIN[57] (RM_IHPSG13_1P_256x64_c2_bm_bist)    2.863    2.861   -0.002 (VIOLATED)

A hold repair with a 50 ps margin now follows the slew repair in the top's
routing script. It added 13 hold buffers and left no router violation.

.. list-table:: Flow's final reports, slow and fast corner together
   :header-rows: 1

   * - figure
     - 95 um column (f394b5d)
     - 190 um column (c33a1ec)
   * - lane die
     - 910.08 x 1,035.72 um
     - 1,004.64 x 941.22 um
   * - top die
     - 2,961.12 x 2,165.94 um
     - 3,150.24 x 1,976.94 um
   * - aspect ratio
     - 1.37
     - 1.59
   * - lane setup, hold
     - +0.591, +0.080 ns
     - +0.413, +0.087 ns
   * - lane wire length
     - 1,116,251 um
     - 1,098,815 um
   * - top setup, hold
     - +0.514, +0.094 ns
     - +0.792, +0.127 ns
   * - top wire length
     - 2,622,701 um
     - 2,583,696 um
   * - router violations, both levels
     - 0
     - 0

The die shrinks from 6.41 to 6.23 mm2, by 3%, because the shorter lanes
shorten the spine as well. The sign-off runs of both levels on the new
layout are recorded in the run table.
