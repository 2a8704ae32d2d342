Floorplan
=========

The floorplan follows the data flow. In a lane, each SRAM faces the logic
that reads it, and the value predictor's two tables face each other across
their own datapath. At the top, the four lanes stand two by two either side
of a central spine that holds the merge, the packer, the trace buffer and
the AHB-Lite slave. The layout scripts find every macro, lane and port by
its master or name pattern, so you can rebuild the floorplan from a new
netlist without editing them.

Lane
----

.. image:: images/trace_lane.png
   :width: 400

The three tables are stacked flush against the core's west edge. From north
to south the lane holds the following.

.. list-table::
   :header-rows: 1

   * - part
     - place
     - orientation
   * - north band
     - FIFO, stride predictor, encoder and output queue
     -
   * - stride table (``u_stride_sram``)
     - below the north band
     - MX, pins facing north
   * - value history table (``u_history_sram``)
     - below the stride table, 6 um gap
     - R0, pins facing south
   * - value predictor channel
     - 81.6 um between the two value tables
     -
   * - difference table (``u_difference_sram``)
     - on the south edge
     - MX, pins facing north

An east column, 190 um of rows beside the tables, joins the north band to the
channel and to the east-edge pins. The macros block Metal1 to Metal4, so
every net between the north band and the channel runs through this column.
No placement region is used. A region for the value predictor was tried,
but after synthesis and the scan swap it held only the predictor's three
clock gates, and it kept the tie cells and registers that face the value
tables in the north band, whose nets then crowded the column (see the run
records *Lane clock tree* and *Lane sign-off*).

Each macro has a keep-out of 10 um on every side, where no row is left.
The trace port sits on the east 280 um of the north edge. ``clk``,
``rst_n``, the lane control and status and the record port sit on the east
edge between 35% and 90% of its height, and the BIST and scan ports below
them.

The grid has Metal1 rails and TopMetal1 stripes, 2.2 um wide at a 37.8 um
pitch, which are also the lane's supply pins. Metal5 straps, 2 um wide at a
10 um pitch, cross each macro and join its Metal4 pins ``VDD!``,
``VDDARRAY!`` (on VDD) and ``VSS!``. Signals are routed on Metal1 to Metal5.

The core is 984.48 um wide, the macro width, a keep-out and the east
column. Its height makes the placed standard cells fill 56% of the core
area less the macro footprints.

.. list-table:: Lane size at ``FIFO_DEPTH`` 15
   :header-rows: 1

   * - figure
     - value
   * - cell area after the scan swap
     - 328,247 um2
   * - growth in placement (buffers for fanout and slew)
     - 7%
   * - macro footprints
     - 279,542 um2
   * - core
     - 984.48 x 922.32 um
   * - die
     - 1,004.64 x 945.00 um
   * - placed utilization of the core less the macros
     - 56.0%

The core height is (279,542 + 1.07 x 328,247 / 0.56) / 984.48 um, rounded
up to whole rows. The growth factor was measured on the first placement.

Top
---

.. image:: images/trace_compressor.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - south-west
     - R0
   * - ``u_lane2``
     - south-east
     - MY
   * - ``u_lane3``
     - north-east
     - MY

Every lane's east edge faces the spine across a 38 um channel, and the two
lanes on each side are 38 um apart. The spine is 1,044.48 um wide, the
buffer SRAM's 784.48 um and a 130 um corridor on each side. The four buffer
SRAMs stand at the north end of the spine as two facing pairs. In each pair
the upper SRAM is R0 and the lower one MX, so their pins face a 100 um pin
channel between them, and the pairs are 30 um apart. The pin channels hold
the data-out registers and the logic of the byte masks, and carry each
pair's buses along the SRAMs to the corridors.

The trace ports are on the north edge in core order. Those of cores 0 and 3
lie above the trace pins of ``u_lane0`` and ``u_lane3``, and their buffers
stand in eight rows between the north lanes and the die edge. Those of
cores 1 and 2 lie beside the spine, over the channels and corridors that
lead down to ``u_lane1`` and ``u_lane2``. The AHB-Lite, clock, reset,
interrupt and test ports sit on the south edge under the spine.

The SRAMs block Metal1 to Metal4, so every net between the pin channels or
the north lanes and the rest of the spine runs down a corridor or a channel
beside the SRAM stack. In the first placement, with logic in the corridors,
about 900 nets crossed the line under the lowest SRAM, and with the
corridors kept for wires about 700 do.

.. list-table:: Nets past the lowest buffer SRAM, first placement
   :header-rows: 1

   * - nets
     - count
   * - data in of the four SRAMs, from the staging ring's multiplexers
     - 256
   * - trace ports of cores 1 and 2, down to ``u_lane1`` and ``u_lane2``
     - 202
   * - records of ``u_lane0`` and ``u_lane3``, whose pins face the stack
     - 130
   * - data out, read data, memory test and control
     - about 300

The staging ring stays south of the stack, since its slots feed all four
SRAMs and its input is the 624-bit shifted item bus. Only the 256 data-in
wires then pass the SRAMs. Soft placement blockages keep logic out of the
channels beside the north lanes and out of the corridors beside the SRAMs,
so that these areas carry wires and the buffers of long wires only. The
router keeps back a fifth of Metal2 there and half of it over the rows of
logic. With 78 um corridors the buses needed more tracks than the corridors
held, even with logic kept out of them (see the run record *Top clock tree
and routing*).

The top's grid has Metal1 rails and TopMetal1 stripes in the spine and the
channels, and TopMetal2 stripes, 2.2 um wide at a 37.8 um pitch, over the
whole die. TopMetal2 joins each lane's TopMetal1 supply pins, and Metal5
straps join the buffer SRAMs as in a lane. The top's supply pins are on
TopMetal2.

The top is placed and routed on the abstract and the timing views of the
routed lane, written at the slow, typical and fast corners from its
extracted wires.

Outline
-------

The outline follows from the lanes and the spine. It is 2 x 1,004.64 um of
lanes, 2 x 38 um of channels, 1,044.48 um of spine and 10.08 um of margin
on each side in width, and 2 x 945.00 um of lanes, one channel, eight
rows for the port buffers and 11.34 um of margin on each side in height,
rounded up to whole rows.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - lane cell area after the scan swap
     - 270,000 um2
     - 328,247 um2
   * - lane registers
     - 2,550
     - 3,901
   * - lane die
     - 900 x 850 um
     - 1,004.64 x 945.00 um
   * - top die
     - 2,840 x 1,770 um
     - 3,150.24 x 1,984.50 um
   * - aspect ratio
     - 1.6
     - 1.59

The lane holds more registers than planned, and the corridors beside the
buffer SRAMs are wider than planned. With the first east column of 95 um
the lane was 910.08 x 1,035.72 um and the die 2,961.12 x 2,165.94 um, only
1.37:1. The east column is therefore 190 um wide, which makes the lane
wider and shorter at the same utilization. Each extra micrometre of lane
width adds 2 um to the die's width and takes about 1.9 um from its height,
so 190 um gives 1.59:1 after rounding to whole rows, where 180 um would
give 1.57:1. The wider column also gives the nets between the north band and
the value predictor's channel twice the room.

Scan
----

The flip-flops are swapped for their scan twins after the floorplan, and
the chains are stitched by location after global placement. The placed
cells are ordered along a snake over bands of the core, four bands to a
chain, and cut into 8 chains of equal length. Each lane's chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``, and the top's own from
``scan_in[39:32]`` to ``scan_out[39:32]``.

.. list-table::
   :header-rows: 1

   * - level
     - scan flip-flops
     - chains
     - longest chain
   * - lane
     - 3,901
     - 8
     - 488
   * - top
     - 2,533
     - 8
     - 317

Eight chains hold at most 4,000 flip-flops. The first lane RTL had 4,102
registers at a ``FIFO_DEPTH`` of 16, and its chains reached 513. Sharing the
SRAM data-out registers with the BIST compare removed 157 of them. The
restart bits for the review's R18 added 57 again, and a depth of 15 leaves
99 to spare.

Cell counts
-----------

Logic cells are counted at the first synthesis, without buffers, tie cells
and macros.

.. list-table::
   :header-rows: 1

   * - level
     - ``FIFO_DEPTH``
     - logic cells
     - registers
   * - lane
     - 8
     - 10,197
     - 3,307
   * - lane
     - 12
     - 10,863
     - 3,705
   * - lane
     - 14
     - 11,186
     - 3,903
   * - lane
     - 16
     - 11,849
     - 4,102
   * - lane
     - 20
     - 12,287
     - 4,500
   * - top, lanes as black boxes
     -
     - 18,502
     - 2,724

A FIFO entry costs about 175 logic cells and 99 registers. No depth in the
accepted range reaches 16,000 cells a lane, and 20 comes nearest, but a
lane of that depth has about 4,340 registers after the data-out registers
were shared, more than eight chains of 500 can hold. ``FIFO_DEPTH`` is
therefore set at 16, the deepest that kept the chains within their limit
with a margin, which gave 11,594 logic cells and 3,945 registers (commit
fa6e968). The restart bit that each entry gained for the review's R18, and
the time register behind the FIFO, then took depth 16 to 4,002 registers,
so the depth is now 15: 12,172 logic cells and 3,901 registers in chains
of 485 to 488 (commit 9da9445).
