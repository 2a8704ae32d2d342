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

The placed lane, drawn by ``make images`` from release 1.4's build of
commit b9db6ee, the release's layout.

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

An east column, 530 um of rows beside the tables, joins the north band to the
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

The core is 1,324.80 um wide, the macro width, a keep-out and the east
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
     - 1,324.80 x 687.96 um
   * - die
     - 1,344.96 x 710.64 um
   * - placed utilization of the core less the macros
     - 55.6%

The core height is (279,542 + 1.07 x 328,247 / 0.56) / 1,324.80 um, rounded
up to whole rows. The growth factor was measured on the first placement.

Top
---

.. image:: images/trace_compressor.png
   :width: 500

The placed top, drawn by ``make images`` from release 1.4's build of
commit b9db6ee.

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
   * - ``u_buffer.u_sram0``, ``u_buffer.u_sram1``
     - west end of the band, upper and lower
     - R0, MX
   * - ``u_buffer.u_sram2``, ``u_buffer.u_sram3``
     - east end of the band, upper and lower
     - R0, MX

The four lanes stand two by two either side of a spine of logic
159.84 um wide, each east edge facing the spine across a 38 um channel.
Between the north and the south lanes runs a band 362.88 um tall that holds the four
buffer SRAMs as two facing pairs, one flush with each side of the core. In
each pair the upper SRAM is R0 and the lower one MX, so that their pins face
a pin channel of 100 um between them, and that channel opens towards the
spine through the rows of logic that fill the rest of the band. The band and
the spine together form a cross, and the merge, the packer, the trace
buffer's read port, the AHB-Lite slave and the memory BIST controller are
placed in it.

The SRAMs block Metal1 to Metal4, and the top routes signals on Metal1 to
Metal5 only, with Metal5 running east to west. A net can therefore pass an
SRAM from north to south only through a channel beside it. An SRAM that
spans the spine, as in the plan, leaves about 330 tracks of Metal2 and
Metal4 in the two channels beside it, and the stacks that were tried there
asked for 500 to 900 (see the run record *Top floorplan without corridors*).
In the band, no net has to pass an SRAM. The data in, data out, address and
test signals of each pair leave its pin channel towards the spine, and the
trace buses of cores 1 and 2 run down the spine to the north edges of
``u_lane1`` and ``u_lane2``, which face the band.

The SRAMs may also be turned R90 or R270, with their pins along a vertical
edge, and the router finds an access point for every pin so turned. Two
columns of turned SRAMs in the spine, with taller lanes and no band, would
give a die of 5.18 to 5.36 mm2. Their pins, however, spread the packer's
staging ring and shifter over 784 um from north to south, and every net
between them then runs on Metal2 and Metal4 in a spine of 300 to 400 um.
Global routing overflowed by 2,700 tracks or more in each such trial (see
the run record *Top outline of release 1.1*), so the SRAMs stay in the
band.

Each lane keeps its pins where the lane's floorplan puts them. The trace
port of a south lane is on its north edge beside the spine and faces the
rows of the band. The records, control and status of every lane enter the
channel beside the spine, and its BIST and scan ports lie below them.

.. list-table:: Nets across the main cuts, placement of the committed floorplan
   :header-rows: 1

   * - cut
     - nets
     - room after the router's reserve
   * - spine and its two channels at the band's south edge
     - 578
     - 235.84 um, about 735 tracks of Metal2 and Metal4
   * - spine and its two channels at the band's north edge
     - 525
     - 235.84 um, about 735 tracks
   * - just east of the west pair, across the band
     - 439
     - 362.88 um, about 1,510 tracks of Metal3 and Metal5
   * - just west of the east pair, across the band
     - 453
     - 362.88 um, about 1,510 tracks

A net is counted at a cut when it has terminals on both sides of the cut
and the span of its terminals along the cut overlaps it, so the trace
buses of cores 1 and 2 count at both edges of the band. The router keeps
back half of Metal2 over rows of logic and a fifth of it in the channels,
15% of Metal3 and a tenth of Metal4 and Metal5. Within a pair, Metal1 to
Metal4 are blocked over the SRAMs, so a net that leaves the pin channel
has its Metal3 and Metal5 and the Metal5 over the two SRAMs. The counts
come from the placed top at commit 2d65849, before the spare cells. In
the release run
of release 1.1 its global route left 17 gcell edges over their adjusted
capacity by 17 tracks, all with free tracks.

The trace ports are on the north edge in core order. Those of cores 0 and 3
lie above the trace pins of ``u_lane0`` and ``u_lane3``, and their buffers
stand in seven rows between the north lanes and the die edge. Those of
cores 1 and 2 lie over the spine. The AHB-Lite, clock, reset, interrupt and
test ports sit on the south edge under the spine.

Soft placement blockages keep logic out of the channels beside the lanes,
out of the three-row strips between the lanes and the band, and out of the
rows above the north lanes, so that these areas carry wires and the buffers
of long wires and ports only. The channels' blockages reach ten rows into
the band, where the spine's nets enter the band's rows. The router keeps
back a fifth of Metal2 in the blocked areas and half of it over the rows of
logic. It keeps back 15% of Metal3, half of a lane's share, because the
band's rows carry the SRAM buses east to west. Placement aims at a density
of 0.5, near the top's own utilization, so that the merge and the packer do
not pile up where the spine meets the band. Every strip in which no cell
may be placed, between two lanes, a lane and an SRAM, or a lane and a die
edge with ports, is at most 38.4 um wide, measured from the block's edge to
the first site where a cell may be placed. The band is rounded to whole
rows, the strips between a lane and the band are three rows (11.34 um),
and the pin channels take the rest, 102.64 um.

The top's grid has Metal1 rails and TopMetal1 stripes in the spine and the
band, and TopMetal2 stripes, 2.2 um wide at a 37.8 um pitch, over the whole
die. Every row of the top, including the port rows and the rows under the
channels' soft blockages, has its Metal1 rails joined to the TopMetal1
stripes. TopMetal2 joins each lane's TopMetal1 supply pins, and Metal5
straps join the buffer SRAMs as in a lane. The top's supply pins are on
TopMetal2. Of the 3% static drop, a lane holds 2% and the top 1%.

The top is placed and routed on the abstract and the timing views of the
routed lane, written at the slow, typical and fast corners from its
extracted wires, each corner in a run of its own.

Outline
-------

The outline follows from the lanes, the spine and the band. It is
2 x 1,344.96 um of lanes, 2 x 38 um of channels, 159.84 um of spine and
5.28 um of margin on each side in width, and 2 x 710.64 um of lanes,
362.88 um of band, seven rows for the port buffers and 11.34 um of margin
on each side in height, rounded up to whole rows. The west and east die
edges carry no ports, so their margins are about half of the north and
south ones.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or plan
     - measured
   * - lane die
     - at most 965,000 um2
     - 1,344.96 x 710.64 um, 955,782 um2
   * - lane placed utilization
     - 56%
     - 55.6%
   * - top die
     - at most 5,850,000 um2 (sign-off limits), and at most 5,400,000 um2
       from release 1.1 (``targets``)
     - 2,936.64 x 1,833.30 um, 5,383,742 um2 (release 1.0:
       3,036.48 x 1,886.22 um, 5,727,469 um2)
   * - aspect ratio
     - about 1.6
     - 1.60
   * - widest strip without logic
     - 40 um
     - 38.4 um
   * - top's own placed utilization of the rows open to it
     - none
     - 45.3% (release 1.0: 38.0%)

The lane's width sets the aspect ratio. A lane of the same core area that is
wider by 1 um adds 2 um to the die's width and takes about 1.1 um from its
height, so the east column of 530 um gives 1.61:1, where the 190 um column
of the earlier floorplan would give about 1.0:1 with the band.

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
   * - top, lanes as black boxes, first synthesis
     -
     - 18,502
     - 2,724
   * - top, lanes as black boxes, current RTL
     -
     - 18,177
     - 2,533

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

The plan estimated 12,000 cells for the top's own logic. The RTL needs
about 18,200, and the plan now counts 18,177 logic cells (2,533 registers,
about 279,000 um2 of cells after scan insertion), within the ceiling of
24,000. Each unit synthesized alone (``make unit-counts``) gives the
following, which with the glue between them makes up the total.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
   * - packer (``trace_packer``)
     - 11,607
     - 700
   * - merge (``trace_merge``)
     - 4,149
     - 1,249
   * - AHB-Lite slave (``ahb_slave``)
     - 1,100
     - 187
   * - trace buffer read port and data-out registers (``trace_buffer``)
     - 560
     - 271
   * - memory BIST controller (``mbist_controller``)
     - 246
     - 104

The packer holds most of the difference. In each cycle it places up to
four tagged items of up to 93 bits, one from each lane, at any bit offset
of an eight-word staging ring, so each of the ring's 512 bits selects among
the bit positions of every item, and 3,985 of its cells are the and-or
gates of that selection. The merge holds a head and a spare entry for each
lane, so that a lane's next record waits beside the one being sent, which
takes 1,249 registers. Neither can shrink without giving up the two
accesses a cycle that the throughput goal asks for.

Spare cells
-----------

Both levels carry spare cells, so that you can make a late fix in metal
only. They come in groups. Each group stands in one row and holds two
inverters, two NAND2, two NOR2, a 2-input mux and a flip-flop, with two
tie-low cells that hold every input at 0. The outputs are left open. The
flip-flop is the plain ``sg13g2_dfrbpq_1``, whose clock, data and reset
are tied low, so it stays in reset and joins no scan chain. The scan checks
count only the scan twins, so they neither count it as a flip-flop off the
chains nor lose a real break in a chain because of it.

The placement script adds the groups after global placement, once the scan
chains are stitched, as 1% of the cells placed by then, rounded up to whole
groups. It reads the rows, the placement blockages and the macros from the
database and puts the groups on a square grid over the core. A grid point
is used only where the whole group fits in one row, clear of every
blockage and macro, which leaves out the keep-outs, the top's soft-blocked
channels and the rows above its north lanes. The pitch starts at the square
root of the core area over the number of groups and shrinks by 3% until
enough points are open, so the grid follows any outline. Legalization and
the later stages moved no spare cell more than 24 um from where it was
placed in a trial on the layout of release 1.0.

The logic spares and the tie cells are marked dont_touch, so that repair
leaves them alone. The flip-flops are not, because the clock tree builder
stops on a flip-flop marked dont_touch. The clock tree, routing and finish
stages stop with an error if a spare is missing, unplaced or connected to
anything but its tie cell, and the finish stage lists every spare with its
master and place in ``reports/spares.rpt`` of its level.

The figures below come from the release run of release 1.1 (``make
signoff`` in a clean checkout of commit 138776a), and the earlier run of
285e10c gave the same. The lane made its spares
for 15,372 cells after global placement, and the top for 23,828.

.. list-table:: Lane, 20 groups on a grid of 194.8 um
   :header-rows: 1

   * - kind
     - master
     - count
   * - inverter
     - ``sg13g2_inv_1``
     - 40
   * - NAND2
     - ``sg13g2_nand2_1``
     - 40
   * - NOR2
     - ``sg13g2_nor2_1``
     - 40
   * - 2-input mux
     - ``sg13g2_mux2_1``
     - 20
   * - flip-flop
     - ``sg13g2_dfrbpq_1``
     - 20
   * - all spares
     -
     - 160
   * - tie-low cell
     - ``sg13g2_tielo``
     - 40

.. list-table:: Top, 30 groups on a grid of 190.4 um
   :header-rows: 1

   * - kind
     - master
     - count
   * - inverter
     - ``sg13g2_inv_1``
     - 60
   * - NAND2
     - ``sg13g2_nand2_1``
     - 60
   * - NOR2
     - ``sg13g2_nor2_1``
     - 60
   * - 2-input mux
     - ``sg13g2_mux2_1``
     - 30
   * - flip-flop
     - ``sg13g2_dfrbpq_1``
     - 30
   * - all spares
     -
     - 240
   * - tie-low cell
     - ``sg13g2_tielo``
     - 60

A group with its tie cells takes 121.6 um2, so the spares add 2,432 um2 to
the lane and 3,648 um2 to the top, about 0.65% and 0.9% of their cell area.

Decoupling cells
----------------

Both levels fill their rows with decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) before detailed routing, and plain fill cells take the
gaps, so that the router routes round the decap cells. In the release run
the lane holds 13,720 of ``sg13g2_decap_8`` and 3,165 of ``sg13g2_decap_4``,
the top 36,632 and 5,797, and the sign-off's DRC found no marker at either
level.
