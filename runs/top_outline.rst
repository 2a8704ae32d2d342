Top outline of release 1.1
==========================

Release 1.0 left the top at 3,036.48 x 1,886.22 um (5,727,469 um2). Its
own cells, about 279,000 um2 after scan insertion, sat at 31.6% of the
rows open to them (targets check on the 1.0 build), spread over a spine
250 um wide and a band 415.8 um tall. Release 1.1 holds the top to
5,400,000 um2 at about 1.6:1, with every strip without logic at most
40 um and the lanes at 56% placed utilization.

Sizing on paper
---------------

The candidates were sized from the measured areas of the 1.0 build: a lane
has 328,247 um2 of cells after the scan swap and 351,224 um2 placed, a
buffer SRAM is 784.48 x 118.78 um (93,181 um2), and the top's cells are
about 279,000 um2. A lane's core is (3 x 93,181 + 1.07 x 328,247 / 0.56) um2
whatever its shape, so a lane with an east column of E um is
(794.48 + E) um wide in its core. The sizing script lives outside the
repository. It rounds to sites and rows as the floorplan scripts do, and it
gives 5,727,469 um2 for the 1.0 floorplan, as built.

.. list-table::
   :header-rows: 1

   * - candidate
     - lane die (um)
     - top die (um)
     - area (um2)
     - aspect
   * - A: SRAMs turned R90 and R270 as two facing columns in the spine,
       logic 300 um wide between their pins, no band, lane east column
       300 um
     - 1,115.04 x 854.28
     - 2,883.84 x 1,795.50
     - 5,177,935
     - 1.61
   * - A with logic 400 um wide
     - 1,115.04 x 854.28
     - 2,984.16 x 1,795.50
     - 5,358,059
     - 1.66
   * - A with the columns back to back and logic on their outer sides
     - 1,115.04 x 854.28
     - 2,904.00 x 1,795.50
     - 5,214,132
     - 1.62
   * - B: the 1.0 band, spine 150 um, three-row strips between lanes and
       band, pin channels 100 um, lane unchanged
     - 1,344.96 x 710.64
     - 2,936.64 x 1,833.30
     - 5,383,742
     - 1.60
   * - B with pin channels 80 um and five-row strips
     - 1,344.96 x 710.64
     - 2,936.64 x 1,829.52
     - 5,372,642
     - 1.61

Candidate A needs logic wider than about 400 um to stay under
5,400,000 um2 only with a lane east column of 250 to 300 um, since a
narrower lane is taller and brings the die under 1.5:1. Candidate B keeps
the lane as it was signed off and takes 344,000 um2 out of the spine, the
strips beside the band and the die's west and east margins.

Trials at global route
----------------------

Each trial was floorplanned, placed and routed globally on the real netlist
without the clock tree. A trial of candidate A first ran the lane's flow to
views with its new shape (east column 300 um: 1,094.88 x 831.60 um core,
reset recovery +0.228 ns in the flow's final report against +0.132 ns for
the 1.0 lane). Overflow is the router's GRT-9010 line, or the sum of the
congestion report where the router gave none.

.. list-table::
   :header-rows: 1

   * - trial
     - area (um2)
     - overflow (tracks on edges)
     - where
   * - A, logic 300 um, trace buses of cores 1 and 2 in the spine
     - 5,177,935
     - 9,357 on 3,552
     - spine logic just north of the gap between the SRAMs, vertical
   * - A, logic 250 um
     - 5,088,303
     - 20,490 on 5,064
     - the same
   * - A, back to back, logic 300 um
     - 5,214,132
     - 11,721 on 6,539
     - the same, and both channels
   * - A, logic 400 um
     - 5,358,059
     - 4,313 on 2,979
     - the same
   * - A, logic 400 um, trace buses in the channels beside the north lanes
     - 5,358,059
     - 2,752 on 2,058
     - the same
   * - the last, with one via row at each join of TopMetal1 and an SRAM's
       Metal4 pins
     - 5,358,059
     - 2,693 on 2,093
     - the same
   * - the last, with target density 0.75 or 0.9
     - 5,358,059
     - 5,956 or 4,701
     - the same
   * - B, spine 150 um, pin channels 80 um
     - 5,372,642
     - 3,922 on 2,334
     - mouths of the pin channels, horizontal
   * - B, spine 120 um, pin channels 80 um
     - 5,317,317
     - 4,768 on 1,853
     - mouths and spine
   * - B, spine 100, 120 or 150 um, pin channels 100 um
     - 5,292,224 to 5,383,742
     - 3,067, 3,377 or 1,480
     - where the spine meets the band
   * - B, spine 150 um, Metal3 reserve 0.15 in place of 0.3
     - 5,383,742
     - 343 on 264
     - where the spine meets the band
   * - the last, with target density 0.5
     - 5,383,742
     - 197 on 100
     - where the spine meets the band, vertical
   * - B, spine 159.84 um in west and east margins of 5.28 um, density 0.5,
       Metal3 reserve 0.15
     - 5,383,742
     - 132 on 55
     - where the spine meets the band
   * - the last, with the channels' soft blockages carried ten rows into
       the band
     - 5,383,742
     - 56 on 56
     - mouths of the east pin channel, one track each

In candidate A the SRAM pins lie along 784 um of a vertical edge, so the
packer's staging ring, its shifter and the data-out registers spread north
to south along the spine, and every net between them runs on Metal2 and
Metal4. A cut across the spine at the gap between the SRAMs met 1,385 nets
in the first trial, against about 930 tracks of Metal2 and Metal4 in a
logic strip 300 um wide after the router's reserve. Of 1,100 nets across
the spine 100 um further north, 1,015 joined only the top's own cells. The
congestion map drew a funnel from the north SRAMs' pins down to the gap.
The lanes' nets and the trace buses were a small part of it, so taking the
trace buses into the channels and giving the lanes' nets Metal5 over the
SRAMs (one via row in place of five) helped little, and denser placement
made it worse. A logic strip wide enough for the spine's traffic would put
the die over 5,400,000 um2.

The turned SRAMs' pins are reachable. The router's pin access on the
placed trial found an access point for every one of the 4 x 346 connected
signal pins, in R90 and R270 alike, as it did for R0 and MX in candidate B.

Candidate B keeps the horizontal band, where the SRAM buses run east to
west on Metal3 and Metal5. Its remaining overflow lay where the 160 um
spine meets the band, because the channels beside the spine end there and
the spine's nets enter rows where routing keeps half of Metal2 back. The
soft blockages of the channels now reach ten rows into the band, the
placement density target is 0.5 (the top's utilization is about 47%), and
the top keeps 15% of Metal3 back where the lane keeps 30%. The west and
east die edges have no ports, so their margins went from 10.08 to 5.28 um
and the spine took the 9.6 um.

The chosen floorplan is the last trial. In the flow, with the tree and the
lane output diodes, global routing left 31 gcell edges over by 32 tracks
(19 by 20 after repair), all with free tracks, and detailed routing ended
with 0 violations.

Setup after detailed routing
----------------------------

The first full run of the new floorplan met setup at global route
(+0.342 ns) but ended at -0.168 ns (TNS -0.734 ns) on the extracted
wires, on seven inputs of the packer's staging ring:

.. code-block:: text

   u_packer.ring[274]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.646    8.814   -0.168 (VIOLATED)
   u_packer.ring[431]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.810    8.977   -0.167 (VIOLATED)

The worst path ends in a nand4_1 that drives 214 um of wire (0.054 pF,
0.99 ns slew) to the ring bit. Global routing gave the same path 0.5 ns
more, where release 1.0 gained 0.07 ns from global route to extraction.
The route stage now repairs setup on the extracted wires as it already did
hold, ahead of the last detailed route.

Sign-off's own timing run (``signoff run --only slack``) on that database
then failed setup at the slow corner by 0.146 ns, on the write mask of
``u_buffer.u_sram3`` at the east end of the band:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14565 ns (at least 0), u_packer.ring_end[3]$_DFF_PN0_/Q
        to u_buffer.u_sram3.u_macro/A_BM[44]; 14 of 6418 endpoints miss, by 0.8032 ns in all

The path ends in three sg13g2_buf_1 and a nand2_1, each driving 130 to
160 fF of wire, with slews of 0.8 to 1.1 ns. The flow's extraction gave
the same path +0.42 ns, because the sign-off's slow corner reads the wires
12% heavier, and on such weak drivers that cost 0.57 ns. Each change below
was judged by the same timing run.

.. list-table::
   :header-rows: 1

   * - change
     - flow, func slow (ns)
     - sign-off slack run, setup / hold (ns)
   * - setup repair after detailed route, margin 0.3 ns
     - +0.297
     - -0.146 / +0.105
   * - repair_design with a 400 um wire limit at placement and global
       route
     - setup -2.53 at global route, 335 endpoints on the AHB-Lite read
       data; taken back
     - not run
   * - margin 0.5 ns
     - +0.393
     - -0.044 / +0.105, a chain of buf_1 to ``u_sram0``'s data in
   * - sg13g2_buf_1 kept out of the top's repairs
     - +0.501
     - -0.015 / +0.084, an inv_1 on 130 fF to ``u_sram2``'s address
   * - sg13g2_inv_1 kept out too, margin 0.6 ns
     - +0.590
     - +0.227 / +0.090
