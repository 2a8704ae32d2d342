Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty.
The stage says which wires they rest on: placement estimates up to the
clock tree, global routes at the global route, and the sign-off's own
extraction wherever a sign-off run is named. WNS and TNS are setup figures
in ``func``, and ``bist`` gave the same figures in every run below. Hold
is the worst hold slack of the stage: before the tree the SRAM input hold
is not yet repaired, and in a sign-off run it is the worst over the slow
and fast corners. Overflow counts the gcell edges over their adjusted
capacity, none of them short of free tracks unless the row says so. DRC
is the router's count of markers, and the KLayout deck's where a whole
sign-off ran. Area is the standard-cell area after scan insertion. A dash
means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - placement without regions
     - lane
     - a2a2340
     - detailed placement
     - -3.45
     - not kept
     - not kept
     - -
     - -
     - not kept
   * - placement with a value predictor region and other flow changes
     - lane
     - a2a2340
     - detailed placement
     - 0.000 (worst +0.339)
     - 0.000
     - -0.557
     - -
     - -
     - 357,700
   * - placement on the placed lane's abstract
     - top
     - 268c30c
     - detailed placement
     - 0.000 (worst +0.553)
     - 0.000
     - -0.001
     - -
     - -
     - not kept
   * - first lane clock tree
     - lane
     - a2a2340
     - clock tree, 1,064 ps of skew
     - 0.000 (worst +0.147)
     - 0.000
     - +0.107
     - -
     - -
     - 385,036
   * - clock gates beside their registers, 150 um clusters
     - lane
     - a2a2340
     - clock tree, 143 ps of skew
     - 0.000 (worst +0.464)
     - 0.000
     - +0.122
     - -
     - -
     - 379,658
   * - first lane route
     - lane
     - a2a2340
     - global route, stopped at its setup limit
     - -0.171
     - not kept
     - +0.143
     - 8
     - -
     - not kept
   * - data-out registers in front of the SRAM pins
     - lane
     - a2a2340
     - global route, failed
     - -
     - -
     - -
     - 509 nets across 347 tracks
     - -
     - -
   * - SRAM clocks ahead of the tree
     - lane
     - a2a2340
     - detailed route
     - 0.000 (worst +0.380)
     - 0.000
     - +0.058
     - 5
     - 0
     - not kept
   * - lane partial sign-off 6
     - lane
     - a2a2340
     - GDS, partial sign-off passed
     - 0.000 (worst +0.284)
     - 0.000
     - +0.065
     - 17
     - 0
     - 382,460
   * - lane whole sign-off
     - lane
     - a2a2340
     - GDS, whole sign-off failed on bench, gatesim, structure and record
     - 0.000 (worst +0.280)
     - 0.000
     - +0.065
     - 17
     - 0 (drc passed)
     - 382,460
   * - shared data-out registers, committed floorplan
     - lane
     - fa6e968
     - global route, failed
     - -
     - -
     - -
     - 633 nets across 347 tracks
     - -
     - -
   * - shared data-out registers, value predictor region removed
     - lane
     - fa6e968, floorplan without the region
     - GDS, whole sign-off failed on bench, gatesim, structure and record
     - 0.000 (worst +0.397)
     - 0.000
     - +0.065
     - 1
     - 0 (drc passed)
     - 370,500
   * - top on the routed lane's views
     - top
     - 268c30c
     - global route, failed
     - -
     - -
     - +0.102 after the tree
     - 1,406 nets across 779 tracks
     - -
     - not kept
   * - first floorplan, routed lane's new views, without the tree
     - top
     - e22e1d4
     - global route, with congestion
     - -
     - -
     - -
     - 6,633 tracks, 395 gcell edges short of free tracks
     - -
     - 352,458
   * - buffer pairs apart, one on the spine's middle
     - top
     - e22e1d4
     - global route, with congestion
     - -
     - -
     - -
     - 20,117 tracks, 6,871 gcell edges short of free tracks
     - -
     - -
   * - blockages beside the SRAM stack, Metal2 a fifth kept back there
     - top
     - e22e1d4
     - global route, with congestion
     - -
     - -
     - -
     - 4,988 tracks, 545 gcell edges short of free tracks
     - -
     - -
   * - 120 um corridors, 100 um pin channels, without the tree
     - top
     - e22e1d4
     - global route, with congestion
     - -
     - -
     - -
     - 385 tracks, none short of free tracks
     - -
     - 351,408
   * - 120 um corridors with hard blockages, through the tree
     - top
     - e22e1d4
     - global route, failed
     - -
     - -
     - -
     - 1,239 nets across 1,005 tracks
     - -
     - -
   * - 120 um corridors, soft blockages, ports of cores 0 and 3 unbuffered
     - top
     - e22e1d4
     - GDS, slack and electrical sign-off: electrical failed on 200 ports without a buffer
     - 0.000 (worst +0.571)
     - 0.000
     - +0.060
     - 66
     - 0
     - 352,249
   * - every port buffered, eight rows above the north lanes
     - top
     - e22e1d4
     - GDS, sign-off slack, electrical, placement, macros, grid, routing and antenna passed
     - 0.000 (worst +0.557)
     - 0.000
     - +0.048
     - 141
     - 0
     - 351,522
   * - the same with 130 um corridors
     - top
     - e22e1d4
     - GDS, sign-off slack, electrical, placement, macros, grid, routing and antenna passed
     - 0.000 (worst +0.391)
     - 0.000
     - +0.062
     - 34
     - 0
     - 352,567
   * - lane whole sign-off on the committed flow
     - lane
     - 42b70a0
     - GDS, whole sign-off: 27 checks pass, gatesim failed (fixed in bba4a19)
     - 0.000 (worst +0.397)
     - 0.000
     - +0.065
     - 1
     - 0 (drc passed)
     - 370,497
   * - east column of 190 um, outline 1.59:1
     - lane
     - 43ea7a9
     - GDS, whole sign-off PASS at c33a1ec
     - 0.000 (worst +0.352)
     - 0.000
     - +0.080
     - 0
     - 0 (drc passed)
     - 365,585
   * - top on the wider lanes, hold repaired after the slew repair
     - top
     - 43ea7a9
     - GDS, whole sign-off PASS at c33a1ec
     - 0.000 (worst +0.632)
     - 0.000
     - +0.092
     - 1, with free tracks
     - 0 (drc passed)
     - 364,772
   * - restart bits at FIFO depth 16
     - lane
     - 613e4bb
     - GDS, floorplan check failed on chains of 495 to 501
     - 0.000 (worst +0.713)
     - 0.000
     - +0.084
     - 0
     - 0
     - not kept
   * - FIFO depth 15
     - lane
     - 9da9445
     - GDS, whole sign-off failed on clocks (port skew 0.582 ns) and on the bench's timing run
     - 0.000 (worst +0.349)
     - 0.000
     - +0.041
     - 0
     - 0 (drc passed)
     - 378,340
   * - SRAM clock taps strengthened, make signoff from a clean checkout
     - lane
     - 333e819
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.289)
     - 0.000
     - +0.085
     - 1, with free tracks
     - 0 (drc passed)
     - 373,505
   * - the same run
     - top
     - 333e819
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.406)
     - 0.000
     - +0.119
     - 8, with free tracks
     - 0 (drc passed)
     - 371,032
   * - buffer SRAM stacks across a spine without corridors, three
       arrangements
     - top
     - 9da9445
     - global route
     - -
     - -
     - -
     - 6,845 to 8,537 edges, thousands of them short of free tracks
     - -
     - not kept
   * - buffer SRAM band between the lanes, spine 250 um, lane east column
       530 um
     - top
     - 9da9445
     - GDS (flow)
     - 0.000 (worst +0.317, flow extraction)
     - 0.000
     - +0.112
     - 5, with free tracks
     - 0
     - not kept
   * - the band floorplan, make signoff from a clean checkout
     - lane
     - 9da9445
     - GDS, whole sign-off failed only on the record (moved figures)
     - 0.000 (worst +0.030)
     - 0.000
     - +0.076
     - 0
     - 0 (drc passed)
     - 373,329
   * - release 1.0, make signoff from a clean checkout of 40cde0c
     - lane
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.030)
     - 0.000
     - +0.076
     - 0
     - 0 (drc passed)
     - 373,329
   * - the same run
     - top
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.116)
     - 0.000
     - +0.071
     - 5, with free tracks
     - 0 (drc passed)
     - 375,973
   * - SRAMs turned R90 in two facing columns in the spine, logic 300 to
       400 um wide, lane east column 300 um
     - top
     - 9da9445
     - global route
     - -
     - -
     - -
     - 2,693 to 20,490, with free tracks
     - -
     - not kept
   * - band kept, spine 159.84 um, three-row strips, density 0.5, Metal3
       reserve 0.15
     - top
     - 9da9445
     - global route
     - -
     - -
     - -
     - 56, with free tracks
     - -
     - not kept
   * - the same floorplan through routing, setup repaired after routing
       with a 0.3 ns margin
     - top
     - 9da9445
     - detailed route, sign-off slack run
     - -0.146 (flow +0.297)
     - not kept
     - +0.105
     - 31, with free tracks
     - 0
     - not kept
   * - buf_1 and inv_1 kept out of the top's repairs, margin 0.6 ns
     - top
     - 9da9445
     - detailed route, sign-off slack run
     - 0.000 (worst +0.227)
     - 0.000
     - +0.090
     - 31, with free tracks
     - 0
     - not kept
   * - release 1.1, make signoff from a clean checkout of 285e10c
     - lane
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.603)
     - 0.000
     - +0.095
     - 1, with free tracks
     - 0 (drc passed)
     - 375,490
   * - the same run
     - top
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.290)
     - 0.000
     - +0.088
     - 17, with free tracks
     - 0 (drc passed)
     - 390,045
   * - release 1.1, make signoff from a clean checkout of 138776a, lock
       compared
     - lane
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.603)
     - 0.000
     - +0.095
     - not read
     - 0 (drc passed)
     - 375,490
   * - the same run
     - top
     - 9da9445
     - GDS, whole sign-off PASS
     - 0.000 (worst +0.290)
     - 0.000
     - +0.088
     - not read
     - 0 (drc passed)
     - 390,045
   * - strict antenna deck on the release 1.1 top GDS, build of 285e10c
     - top
     - 9da9445
     - GDS, strict antenna check: 0 markers in 31 categories
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 antenna markers (strict deck)
     - not measured
   * - make antenna-strict in the clean checkout of release 1.1, 138776a
     - top
     - 9da9445
     - GDS, strict antenna check: 0 markers in 31 categories
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 antenna markers (strict deck)
     - not measured
   * - ECO of the drop interrupt, stock incremental route with every other
       net free
     - top ECO
     - 9da9445 with the ECO's patch
     - detailed route: 16 untouched nets rerouted
     - not measured
     - not measured
     - not measured
     - not read
     - 0 (router)
     - unchanged
   * - ECO with every untouched net held, each gate on the nearest spare
     - top ECO
     - 9da9445 with the ECO's patch
     - detailed route: 1 violation left at spare_nand2_6
     - not measured
     - not measured
     - not measured
     - not read
     - 1 (router)
     - unchanged
   * - ECO with the OR of irq placed near its inputs
     - top ECO
     - 9da9445 with the ECO's patch
     - final, flow's extraction
     - -0.408 (irq)
     - -0.690
     - +0.102
     - not read
     - 0 (router)
     - unchanged
   * - ECO with named spare groups and the reachability rule, ecb9029
     - top ECO
     - 9da9445 with the ECO's patch
     - final, flow's extraction
     - 0.000 (worst +0.579)
     - 0.000
     - +0.102
     - not read
     - 0 (router)
     - unchanged
   * - release 1.2 at 6.666 ns, timing only
     - lane
     - 9418b18
     - sign-off timing
     - -0.249
     - -12.29
     - +0.095
     - -
     - -
     - not read
   * - release 1.2 at 6.666 ns, timing only
     - top
     - 9418b18
     - sign-off timing
     - -0.587
     - -76.16
     - +0.088
     - -
     - -
     - not read
   * - first layout at 6.666 ns
     - lane
     - b7221b6
     - sign-off timing
     - +0.001
     - 0.000
     - +0.059
     - 0
     - 0 (router)
     - not read
   * - first layout at 6.666 ns
     - top
     - b7221b6
     - global route
     - -0.624
     - not kept
     - +0.061
     - 53 edges after repair
     - -
     - not read
   * - placement regions for packer and slave
     - top
     - b7221b6
     - global route
     - -
     - -
     - -
     - up to 461%
     - -
     - not read
   * - pin channels at 50% density
     - top
     - b7221b6
     - global route
     - -0.259
     - not kept
     - -0.028
     - 64 edges after repair
     - -
     - not read
   * - P5, pin channels at 50% density
     - top
     - af57367
     - global route
     - -0.429
     - not kept
     - +0.077
     - 50 edges after repair
     - -
     - not read
   * - SRAM output registers at their pins
     - top
     - af57367
     - global route
     - -0.611
     - not kept
     - +0.049
     - 24 edges after repair
     - -
     - not read
   * - a second round of repairs
     - top
     - af57367
     - detailed route, sign-off timing
     - -0.402 (sign-off)
     - -8.88
     - +0.082
     - 0
     - 0 (router)
     - not read
   * - slew limit 0.6 ns, P4
     - top
     - 32fa1ec
     - sign-off timing
     - -0.125 (sign-off)
     - -0.125
     - +0.082
     - 0
     - 0 (router)
     - not read
   * - ECO stage under 0.3 ns, pins from release 1.2
     - top
     - 32fa1ec
     - whole sign-off, 150 MHz
     - +0.216
     - 0.000
     - +0.082
     - 0
     - 0 (KLayout deck)
     - 440,772
   * - ECO stage resized 2 cells
     - lane
     - 32fa1ec
     - whole sign-off, 150 MHz
     - +0.079
     - 0.000
     - +0.059
     - 0
     - 0 (KLayout deck)
     - 375,327
   * - W1 to W3 gates in the lane, reset recovery to the valid bits
     - lane
     - b5a6a9e
     - global route
     - -0.264 (recovery)
     - not kept
     - not kept
     - -
     - -
     - not read
   * - reset fanout tree at least buf_8 after each repair
     - lane
     - b5a6a9e
     - global route
     - +0.271 (recovery)
     - not kept
     - not kept
     - -
     - -
     - not read
   * - W8 to W14 gates at the top
     - top
     - 27492b5
     - global route
     - -
     - -
     - -
     - global routing stopped: 706 nets across 466 tracks at the east pin channel's mouth
     - -
     - not read
   * - gated clock pins off their gates during global placement
     - top
     - 27492b5
     - global route
     - -
     - -
     - -
     - 666 nets at the channel's mouth
     - -
     - not read
   * - soft blockages in the buffer SRAMs' pin channels
     - top
     - 27492b5
     - global route
     - +0.291
     - not kept
     - not kept
     - 0
     - -
     - not read
   * - W7: global placement without its own design repair
     - top
     - not kept
     - detailed placement
     - -0.378
     - not kept
     - not kept
     - -
     - -
     - not read
   * - W7: slew limit 1.0 ns outside the packer's nets to the SRAMs
     - top
     - not kept
     - sign-off timing
     - -0.146 (sign-off)
     - not kept
     - not kept
     - 0
     - not read
     - not read
   * - lane ECO stage to a setup margin of 0.15 ns, hold delay cells traded
     - lane
     - 5e7da10
     - ECO stage, flow's extraction
     - +0.101 (sign-off before it: -0.018)
     - 0.000
     - +0.081
     - 0
     - not read
     - not read
   * - first recording run of release 1.4, 150 MHz, lane pins moved
     - lane
     - 5e7da10
     - whole sign-off, 150 MHz
     - +0.028
     - 0.000
     - +0.085
     - 0
     - 0 (KLayout deck)
     - 382,437
   * - first recording run of release 1.4, 150 MHz, lane pins moved
     - top
     - 5e7da10
     - whole sign-off, 150 MHz
     - +0.228
     - 0.000
     - +0.101
     - 0
     - 0 (KLayout deck)
     - 441,092
   * - lane pins placed from release 1.3's abstract
     - lane
     - 5e7da10
     - sign-off timing, 150 MHz
     - +0.209 (sign-off)
     - 0.000
     - +0.087
     - 0
     - not read
     - not read
   * - the same, top on the lane's new views
     - top
     - 5e7da10
     - sign-off timing, 150 MHz, and flat
     - +0.254 (sign-off); flat -0.023 on hrdata[21], 3 endpoints
     - -0.027 (flat)
     - +0.091
     - 0
     - not read
     - not read
   * - hrdata 0.25 ns beyond its budget in the top's ECO stage
     - top
     - 5e7da10
     - sign-off timing, 150 MHz, and flat
     - +0.309 (sign-off); flat +0.159
     - 0.000
     - +0.091
     - 0
     - not read
     - not read
   * - release run of release 1.4, with ``--record``, 150 MHz
     - lane
     - 5e7da10
     - whole sign-off, 150 MHz
     - +0.209
     - 0.000
     - +0.087
     - 0
     - 0 (KLayout deck)
     - 380,433
   * - release run of release 1.4, with ``--record``, 150 MHz
     - top
     - 5e7da10
     - whole sign-off, 150 MHz
     - +0.309
     - 0.000
     - +0.091
     - 0
     - 0 (KLayout deck)
     - 444,274
   * - check run of release 1.4 at commit 88e1230, record check applied
     - both
     - 5e7da10
     - whole sign-off, both grades
     - the same as the release run
     - 0.000
     - the same
     - 0
     - 0 (KLayout deck)
     - the same
   * - top laid out from the repaired BIST start, slack check at 150 MHz
     - top
     - 5f557bf
     - sign-off timing, 150 MHz
     - +0.324; +0.736 from a lane_idle port
     - 0.000
     - +0.094
     - 0
     - not read
     - not read
   * - first release run of release 1.5 at commit 6fa4968, with ``--record``
     - both
     - 5f557bf
     - whole sign-off, stopped after ``trace_compressor_150``, which with
       both lane runs failed the gate-level check of the reset run's shift
     - lane +0.209, top +0.324
     - 0.000
     - lane +0.087, top +0.094
     - 0
     - 0 (KLayout deck)
     - not read
   * - release run of release 1.5 at commit c55329e, with ``--record``, 150 MHz
     - lane
     - 5f557bf
     - whole sign-off, 150 MHz
     - +0.209
     - 0.000
     - +0.087
     - 0
     - 0 (KLayout deck)
     - 380,433
   * - release run of release 1.5 at commit c55329e, with ``--record``, 150 MHz
     - top
     - 5f557bf
     - whole sign-off, 150 MHz
     - +0.324
     - 0.000
     - +0.094
     - 0
     - 0 (KLayout deck)
     - 447,208

The records are in this folder: `Lane and top placement`_, `Lane clock
tree`_, `Lane routing`_, `Lane sign-off`_, `Top clock tree and
routing`_, `Outline`_, `Layout after the third review's fixes`_, `Whole
sign-off of both levels`_, `Top floorplan without corridors`_, `Release
1.0`_, `Top outline of release 1.1`_, `Spare and decap cells`_,
`Release 1.1`_, `Strict antenna check of release 1.1`_, `Release
1.2`_, `Release 1.3`_, `Release 1.4`_ and `Release 1.5`_.

.. _Lane and top placement: placement.rst
.. _Lane clock tree: lane_clock_tree.rst
.. _Lane routing: lane_route.rst
.. _Lane sign-off: lane_signoff.rst
.. _Top clock tree and routing: top_route.rst
.. _Outline: outline.rst
.. _Layout after the third review's fixes: review_fixes.rst
.. _Whole sign-off of both levels: signoff.rst
.. _Top floorplan without corridors: top_band.rst
.. _Release 1.0: release.rst
.. _Top outline of release 1.1: top_outline.rst
.. _Spare and decap cells: spares_decap.rst
.. _Release 1.1: release11.rst
.. _Strict antenna check of release 1.1: antenna_strict.rst
.. _Release 1.2: release12.rst
.. _Release 1.3: release13.rst
.. _Release 1.4: release14.rst
.. _Release 1.5: release15.rst
