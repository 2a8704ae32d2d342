Top floorplan without corridors
===============================

The floorplan of commit 333e819 kept a corridor of 130 um beside each side
of the buffer SRAM stack, which left strips of about 168 um without logic
between a north lane and the stack and made the die 6,251,651 um2. The
limits now hold the top's die to 5,850,000 um2 and every strip without
logic to 40 um, so the spine may be no wider than the SRAM and a channel on
each side.

The SRAMs block Metal1 to Metal4 and the top routes no signal above
Metal5, whose tracks run east to west. A stack that spans the spine can
therefore be passed from north to south only in the two 38 um channels
beside it, which hold about 330 tracks of Metal2 and Metal4. Only two of
the four SRAMs can face the band that holds the staging ring, and every
other SRAM needs its data in, address, data out and test signals, about 110
nets, to pass one SRAM or more. The trace buses of cores 1 and 2, 202 nets,
must also reach the south lanes from the north edge, and the AHB-Lite and
test ports, 173 pins, enter from the south edge.

Trials at global route
----------------------

Each trial was floorplanned, placed and routed globally without the tree.
Overflow is the sum over gcell edges of the tracks beyond the adjusted
capacity, from the router's congestion report. The widest strip is the
target check's, on the placed layout.

.. list-table::
   :header-rows: 1

   * - trial
     - die (um)
     - overflow (tracks)
     - widest strip
     - result
   * - stack at the spine's south end, outer SRAMs facing the south rows
       and the logic, inner pair facing a pin channel
     - 2,890.56 x 1,984.50, 1.46:1
     - 26,822 on 8,537 edges
     - 41.6 um, the port rows above the north lanes
     - channels beside the stack, up to 637% of capacity
   * - two facing pairs at the spine's south end over the port rows
     - 2,890.56 x 1,984.50
     - 20,294 on 6,845 edges
     - 41.6 um
     - channels beside the stack
   * - one facing pair at the south end, the other below the south lanes'
       tops, logic between
     - 2,890.56 x 1,984.50
     - 18,915 on 7,515 edges
     - 41.6 um
     - channels beside both pairs
   * - SRAM pairs at the die's west and east edges in a band between the
       north and south lanes, lane east column 500 um, spine 250 um, pin
       channels 80 um
     - 2,976.00 x 1,905.12, 1.56:1
     - 217 on 156 edges
     - 45.4 um, the port rows
     - the ends of the east pin channel
   * - the same with a spine of 200 um
     - 2,926.08 x 1,905.12, 1.54:1
     - 154 on 140 edges
     - 45.4 um
     - the ends of the pin channels
   * - band, lane east column 530 um, spine 200 um, pin channels 100 um
     - 2,986.56 x 1,890.00, 1.58:1
     - 9 on 8 edges
     - 41.6 um
     - routed with no violations
   * - band, lane east column 530 um, spine 250 um, pin channels 100 um
     - 3,036.48 x 1,890.00, 1.61:1
     - 6 on 4 edges
     - 41.6 um
     - routed with no violations

With the stack in the spine, most of the crossing nets were not the
SRAMs' own. In the second trial 529 nets crossed the line 200 um above the
core's south edge and 860 the line 600 um above it, against about 330
tracks. The placer spread the logic over the pin channels and the rows
south of the stack, and every net between those rows and the rest crossed
an SRAM. Keeping logic out of those rows would leave the ports' 173 nets
and the three lower SRAMs' 330 nets, which is still more than the channels
hold.

The band takes the SRAMs out of the spine. Each pair's pin channel opens
towards the spine through rows of logic, so none of the SRAM nets passes
an SRAM, and the spine, 250 um of rows and two channels, carries the trace
buses and the records with the Metal2 and Metal4 of 326 um. The die is
then set by the lanes, the spine and the band, and a lane of the same area
that is wider and shorter gives the aspect ratio. An east column of 530 um
gives 1.61:1.

The committed floorplan is the last trial with seven port rows in place of
eight and ten-row channels between the lanes and the band, so that no strip
without logic is wider than 38.4 um.

.. code-block:: text

   lane core: cells 328247 um2 after the scan swap, 351224 um2 placed, macros 279542 um2, core 1324.80 x 687.96 um
   top die: 3036.48 x 1886.22 um, lanes 1344.96 x 710.64 um, spine 250.08 um, band 415.80 um
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   PASS channels: widest 38.4 um (u_lane0 to logic toward u_lane3), limit 40 um, 24 strips, 0 wider
   PASS outline: 3036.48 x 1886.22 um, aspect 1.61:1, target 1.6:1, band 1.5-1.7

The trials ran from scratch copies of the flow scripts with the trial's
sizes; only the committed floorplan is in the repository. The flow's own
timing of the committed layout after routing was setup +0.317 ns and hold
+0.112 ns at the top, and +0.132 ns and +0.085 ns in the lane, whose worst
setup path is now the reset's recovery to the difference table's clear
bits. Sign-off figures are in the run record *Whole sign-off of both
levels*.
