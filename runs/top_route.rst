Top clock tree and routing
==========================

The top was placed again on the routed lane's abstract and views, and its
tree was built as in the lane, with 150 um sink clusters, port buffers and
hold repair at the slow and fast corners.

.. list-table:: Top tree (placement estimates, slow corner)
   :header-rows: 1

   * - figure
     - value
   * - clock buffers
     - 535
   * - top registers
     - 2.20 to 2.31 ns
   * - buffer SRAMs
     - 2.19 to 2.24 ns
   * - lane clock pins
     - 0.81 ns, early by the lane's own tree in its view (1.23 to 1.29 ns)
   * - worst setup after repair
     - +0.197 ns
   * - worst hold after repair
     - +0.102 ns, 56 hold buffers

The tree builder reports 1,373 ps of skew, since it counts the lanes' clock
pins as sinks. Counted at the registers, the top's own skew is about
110 ps.

Global routing failed, with the placement of the first floorplan as with
the new tree:

.. code-block:: text

   [WARNING GRT-1285] 1406 nets must cross the edge of the area from (907.2, 1548.0) to (1944.0, 2181.1) um,
   but at these settings the router counts 779 tracks across it, so the route can't finish.
   Macros there: u_buffer.u_sram0.u_macro, u_buffer.u_sram1.u_macro, u_buffer.u_sram2.u_macro and 3 more.
   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 624% near (864.0, 2131.2) um.

Demand past the buffer SRAMs
----------------------------

The SRAMs block Metal1 to Metal4, and the lanes block every layer, so a
net leaves the spine's north end only through the two corridors and the
two channels beside the SRAM stack. The nets that cross the line under the
lowest SRAM were counted on the placement of the first floorplan (78 um
corridors, 60 um pin channels), with the lane's new, shorter abstract.

.. list-table:: Nets across the line under the lowest SRAM, first floorplan
   :header-rows: 1

   * - nets
     - count
   * - data in of the four SRAMs, driven by the staging ring's multiplexers south of the stack
     - 256
   * - trace ports of cores 1 and 2, down to ``u_lane1`` and ``u_lane2``
     - 202
   * - records of ``u_lane0`` and ``u_lane3``, into the merge's entries under the stack
     - 130
   * - data out and read data, with data-out registers that placement left under the stack
     - about 90
   * - logic and control that placement spread over the corridors
     - about 230
   * - total
     - 909

The byte masks and the memory-test inputs stay in the pin channels and add
almost nothing. The data in cannot be made narrower there: each staging
ring slot feeds all four SRAMs, and the ring's own input is the 624-bit
shifted item bus, so moving the ring and its shifters into the pin
channels would put more wires past the SRAMs, not fewer. The trace ports
and the north lanes' records cross in any floorplan that keeps the SRAMs
in the spine's north half. The first floorplan offered about 780 tracks
across that line.

A second, smaller fault lay at the lanes' north edges. The tree step
buffers every port, and no row lies near the trace ports of cores 0 and 3,
which stand over the lanes. Their buffers landed in the channels, and 200
wires ran back and forth in the strip of about 14 um between the lanes and
the die edge (the 624% above).

Trials at global route
----------------------

Each trial was placed and routed globally without the tree, except where
the table says otherwise. The first five kept 78 um corridors and 60 um pin
channels. Overflow is the sum over gcell edges of the tracks beyond the
adjusted capacity, from the router's final congestion report.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - result
   * - first floorplan
     - 6,633
     - corridor mouths beside and under the lowest SRAM
   * - pairs apart, one at the north edge and one on the spine's middle
     - 20,117
     - the merge's entries stay beside their lanes, so the item bus and
       the south lanes' records run past the lower pair
   * - placement blockages in the channels and corridors beside the stack
     - 9,023
     - the logic moves out, but the wires still need the same tracks
   * - the same, with Metal2 kept back by a fifth instead of half there
     - 4,988
     - the corridors are still too narrow
   * - data-out registers fenced in their pin channels
     - 38,867
     - the fence shuts out the mask logic and the read and test logic,
       which then sit under the stack
   * - 120 um corridors, 80 um pin channels, blockages, Metal2 a fifth
     - 1,565
     - horizontal overflow at the ends of the pin channels
   * - 100 um corridors, 100 um pin channels
     - 625
     - corridor mouths
   * - 120 um corridors, 100 um pin channels
     - 385
     - east corridor mouth
   * - 130 um corridors, 100 um pin channels
     - 303
     - east end of the lower pin channel
   * - 120 and 100 um, each pair's registers and the logic behind them
       fenced in the pin channel for global placement
     - 5,485
     - the fence shuts out the multiplexers of the data in, which then
       reach the pins from further away
   * - 120 and 100 um, hard blockages, through the tree
     - failed
     - 1,239 nets across 1,005 tracks, the port buffers of cores 0 and 3
       over the lanes' north edges
   * - 120 and 100 um, soft blockages 40 um below the stack, ports of cores
       0 and 3 unbuffered, through the tree
     - 84, then 66 after repair
     - routed with no violations, but sign-off's electrical check failed
       the 200 ports without a buffer
   * - the same with every port buffered, and eight rows above the north
       lanes for the buffers of cores 0 and 3
     - 153, then 141 after repair
     - about 140 gcell edges one track over, all with free tracks, at the
       east corridor's mouth and the lower pin channel's east end
   * - the same with 130 um corridors
     - 34, also after repair
     - 18 gcell edges over, all with free tracks, scattered along the
       corridors
   * - the same with 140 um corridors
     - 17, then 18 after repair
     - little gain for another 20 um of die width

The wider corridors are what made the difference. With soft blockages the
buffers of the long trace and record wires may still stand in the
channels. Keeping back only a tenth of Metal2 in the corridors raised the
overflow of the unbuffered run from 84 to 157 tracks, and the placer's
routability mode left it at 84.

Routing
-------

The committed floorplan has 130 um corridors, 100 um pin channels, the
soft blockages and eight rows above the north lanes. The die is
2,961.12 x 2,165.94 um. With 120 um corridors, 688 nets crossed the line
under the lowest SRAM, 254 of them the data in, and every data-out
register stood in its pair's pin channel. The global route still leaves
18 gcell edges over their adjusted capacity by 34 tracks, all with free
tracks, and detailed routing ends with no violations. The sign-off's
decks, power, drop and logic checks have not been run on the top yet.

.. list-table:: Committed top (slow corner)
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after placement
     - 352,567 um2
   * - clock buffers
     - 457
   * - worst setup and hold at global route, after repair
     - +0.520 ns, +0.108 ns
   * - global route overflow after repair
     - 34 tracks on 18 gcell edges, none short of free tracks
   * - detailed routing
     - no violations, no antenna faults
   * - worst setup on extracted wires, ``func`` and ``bist``
     - +0.514 ns
   * - worst hold on extracted wires, slow and fast corners
     - +0.094 ns
   * - sign-off slack and electrical checks
     - passed, setup +0.391 ns, hold +0.062 ns
   * - sign-off placement, macros, grid, routing and antenna checks
     - passed

The GDS of the top needs the lane's GDS read ahead of the kit's cell and
SRAM layouts. The lane's GDS holds copies of the same cells, and when it is
read last they arrive renamed and are refused as cells without layout.
``make top-final`` reads the kit's layouts first and stops at the GDS, so
the GDS of this run was written with the same stream script and the lane's
GDS first.

The congestion map is drawn by OpenROAD's global router with the top's
layers and adjustments, from the global route of the committed floorplan.
The lanes and the buffer SRAMs are blocked on the lower layers and show as
full.

.. image:: ../doc/images/trace_compressor_congestion.png
   :width: 500
   :alt: Congestion of the top's global routes

The map is drawn by ``make images`` from release 1.4's build of commit
b9db6ee, not from the run that this record describes.
