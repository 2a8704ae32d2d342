Port budgets
============

Every path that crosses a lane's edge runs from a register at one level to a
register at the other. At 133 MHz such a path has 7.293 ns, the 7.518 ns
period less 0.225 ns of setup uncertainty. The budget of a port is the part
of that time spent outside the lane, counted from the mean clock arrival at
the lane's registers. The lane keeps the rest for its own logic and wire.

The budgets follow from the top's floorplan (see *Floorplan*, section
*Top*). All four lanes share one layout, so each budget covers the lane
that lies farthest from the other end of its path.

Lane budgets
------------

Minimum delays are 0 ns at every port, so the lane meets hold without any
credit from the top's wire. Inputs are driven by ``sg13g2_buf_4`` and
outputs carry 20 fF, as at the top's own ports.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside, func and bist (ns)
     - lane keeps (ns)
     - outside, shift (ns)
   * - ``trace_*``
     - in
     - 5.25
     - 2.04
     - 12.0
   * - ``rec_valid``, ``rec_data``, ``rec_len``, ``rec_delta``
     - out
     - 3.5
     - 3.79
     - 12.0
   * - ``rec_ready``
     - in
     - 3.5
     - 3.79
     - 12.0
   * - ``lane_enable``, ``lane_restart``
     - in
     - 4.0
     - 3.29
     - 12.0
   * - ``lane_idle``, ``drop_strobe``
     - out
     - 4.0
     - 3.29
     - 12.0
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 4.0
     - 3.29
     - 12.0
   * - ``bist_fail``
     - out
     - 4.0
     - 3.29
     - 12.0
   * - ``rst_n``
     - in
     - 5.0
     - 2.29
     - 12.0
   * - ``scan_in``
     - in
     - 4.5
     - 2.79
     - 12.0
   * - ``scan_out``
     - out
     - 4.5
     - 2.79
     - 12.0

``scan_en`` and ``test_mode`` are held by case analysis in every mode and
carry no budget.

Derivation
----------

The cores' trace ports arrive 3.75 ns after the clock at the die's north
edge. The ports of cores 1 and 2 sit beside the spine, and their wires run
south in the channel between the spine and a north lane to the north edge of
``u_lane1`` or ``u_lane2``. That is one lane height (0.94 mm) and the offset
along the lane's edge. The top is given 1.5 ns for this wire. The routed top
of commit c33a1ec uses 1.15 ns on the slowest of them (``trace2_addr[19]``
to ``u_lane2``, buffered, slow corner), where its first placement, with the
1.06 mm lanes of the first floorplan, used 1.43 ns. The lane registers the trace port at its edge, so the 2.04 ns that
it keeps is ample.

The merge registers each lane's outputs at the spine's centre. From a lane's
east edge this is the 38 um channel, half the spine and up to 0.5 mm along
it, about 1 mm of wire. The top is given 3.5 ns for that wire and the merge
register's setup. The lane keeps 3.79 ns for the clock-to-output of its
output queue, the queue's read selection and its own wire to the east edge.
``rec_ready`` returns the merge's choice, and the same split holds.

Lane control, status and BIST are registered at both ends. The AHB-Lite
slave and the BIST controller lie in the south part of the spine, up to
about 2 mm from the pins of a north lane. The top is given 4.0 ns for a
register's clock-to-output and a buffered wire of that length, and the lane
keeps 3.29 ns for its edge registers and the logic behind ``lane_idle``.

``rst_n`` reaches the lanes through the top's reset tree. The top's own
budget at its south-edge pin is 3.0 ns, and its tree across the die is given
2.0 ns. The routed top of commit c33a1ec reaches ``u_lane1`` 1.45 ns after
the pin (1.84 ns to ``u_lane3`` at the first placement). The lane keeps
2.29 ns for its own reset tree and the recovery check.

The scan chain ends carry the top's 3.0 ns port budget and 1.5 ns of wire in
the functional and BIST modes. In scan shift every port carries the tester's
10 ns at the top's pins and 2 ns of wire, against the 40 ns shift period.

Top budgets
-----------

The top's budgets are the specification's figures at the die's edge. They
count from the mean clock arrival at the top's own registers, which is how
the chip must time its side of each path (see *Integration guide*, section
*Clock*). Minimum delays are 0 ns, inputs are driven by ``sg13g2_buf_4`` and
outputs carry 20 fF. The reset, the interrupt and the scan chain ends take
the AHB-Lite figure, since they come from or go to the same part of the
chip.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside, func and bist (ns)
     - outside, shift (ns)
   * - ``traceN_valid``, ``traceN_pc``, ``traceN_addr``, ``traceN_data``,
       ``traceN_size``, ``traceN_write``
     - in
     - 3.75
     - 10.0
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``,
       ``hready``
     - in
     - 3.0
     - 10.0
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 3.0
     - 10.0
   * - ``rst_n``, ``scan_in``
     - in
     - 3.0
     - 10.0
   * - ``irq``, ``scan_out``
     - out
     - 3.0
     - 10.0

``scan_en`` and ``test_mode`` are held by case analysis in every mode and
carry no budget. A lane's budget at a port that the top's ports feed is
the top's budget and the top's own wire: 5.25 ns for a trace input is 3.75 ns
and 1.5 ns, 5.0 ns for ``rst_n`` is 3.0 ns and 2.0 ns, and 4.5 ns for a scan
chain end is 3.0 ns and 1.5 ns (see Derivation).

.. The section below is generated by flow/handoff/budget_slack.py (make budget-slack). Do not edit it.

Measured slack
--------------

The tables give the worst slack of the paths through each port against its
budget, on the final databases that ``make lane-views top-final`` gives at
commit 18d7044. Each mode's constraints were read as the flow reads them, on
the flow's extraction of the routed wires, at the slow and the fast corner,
with the specification's uncertainty and 5% derates. Setup includes recovery,
and hold includes removal. The top is timed on the lane's Liberty views, so
its trace inputs end at the lanes' pins. Run ``make budget-slack`` to measure
a new layout.

The sign-off command reports its worst slack over all paths, port paths
included, but not by port. Its own extraction scales the capacitance by 1.12
at the slow corner and 0.88 at the fast one, so its figures can be lower than
those in the tables below.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup (ns)
     - worst hold (ns)
     - run
   * - ``trace_lane``
     - +0.289
     - +0.085
     - ``runs/signoff.csv``, commit 1cb19e9 (Record make signoff from a clean checkout of 333e819: both levels pass)
   * - ``trace_compressor``
     - +0.406
     - +0.119
     - ``runs/signoff.csv``, commit 1cb19e9 (Record make signoff from a clean checkout of 333e819: both levels pass)

Lane ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget, func and bist (ns)
     - setup slack (ns)
     - hold slack (ns)
     - budget, shift (ns)
     - shift setup slack (ns)
     - shift hold slack (ns)
   * - ``bist_addr``
     - in
     - 4
     - +2.254
     - +0.117
     - 12
     - +26.736
     - +0.117
   * - ``bist_clear``
     - in
     - 4
     - +2.202
     - +0.229
     - 12
     - +26.684
     - +0.229
   * - ``bist_data``
     - in
     - 4
     - +2.332
     - +0.140
     - 12
     - +26.814
     - +0.140
   * - ``bist_en``
     - in
     - 4
     - +2.190
     - +0.234
     - 12
     - +26.672
     - +0.234
   * - ``bist_men``
     - in
     - 4
     - +2.191
     - +0.233
     - 12
     - +26.673
     - +0.233
   * - ``bist_ren``
     - in
     - 4
     - +2.520
     - +0.120
     - 12
     - +27.002
     - +0.120
   * - ``bist_wen``
     - in
     - 4
     - +2.438
     - +0.139
     - 12
     - +26.920
     - +0.139
   * - ``lane_enable``
     - in
     - 4
     - +2.398
     - +0.142
     - 12
     - +26.880
     - +0.142
   * - ``lane_restart``
     - in
     - 4
     - +2.346
     - +0.159
     - 12
     - +26.828
     - +0.159
   * - ``rec_ready``
     - in
     - 3.5
     - +1.885
     - +0.281
     - 12
     - +25.867
     - +0.281
   * - ``rst_n``
     - in
     - 5
     - +0.541
     - +0.108
     - 12
     - +26.023
     - +0.108
   * - ``scan_in``
     - in
     - 4.5
     - +1.738
     - +0.110
     - 12
     - +26.720
     - +0.110
   * - ``trace_addr``
     - in
     - 5.25
     - +0.884
     - +0.111
     - 12
     - +26.616
     - +0.111
   * - ``trace_data``
     - in
     - 5.25
     - +0.852
     - +0.136
     - 12
     - +26.584
     - +0.136
   * - ``trace_pc``
     - in
     - 5.25
     - +0.912
     - +0.230
     - 12
     - +26.644
     - +0.230
   * - ``trace_size``
     - in
     - 5.25
     - +1.137
     - +0.154
     - 12
     - +26.869
     - +0.154
   * - ``trace_valid``
     - in
     - 5.25
     - +1.210
     - +0.127
     - 12
     - +26.942
     - +0.127
   * - ``trace_write``
     - in
     - 5.25
     - +0.922
     - +0.241
     - 12
     - +26.654
     - +0.241
   * - ``bist_fail``
     - out
     - 4
     - +2.566
     - +0.126
     - 12
     - +27.048
     - +0.126
   * - ``drop_strobe``
     - out
     - 4
     - +2.477
     - +0.186
     - 12
     - +26.959
     - +0.186
   * - ``lane_idle``
     - out
     - 4
     - +0.776
     - +0.388
     - 12
     - +25.258
     - +0.388
   * - ``rec_data``
     - out
     - 3.5
     - +0.549
     - +0.177
     - 12
     - +24.531
     - +0.177
   * - ``rec_delta``
     - out
     - 3.5
     - +1.071
     - +0.184
     - 12
     - +25.053
     - +0.184
   * - ``rec_len``
     - out
     - 3.5
     - +0.882
     - +0.190
     - 12
     - +24.864
     - +0.190
   * - ``rec_valid``
     - out
     - 3.5
     - +0.458
     - +0.253
     - 12
     - +24.441
     - +0.253
   * - ``scan_out``
     - out
     - 4.5
     - +1.396
     - +0.161
     - 12
     - +26.378
     - +0.161

Without a budget: ``clk``, ``scan_en``, ``test_mode``. The clock has none, and
``scan_en`` and ``test_mode`` are held by case analysis in every mode.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget, func and bist (ns)
     - setup slack (ns)
     - hold slack (ns)
     - budget, shift (ns)
     - shift setup slack (ns)
     - shift hold slack (ns)
   * - ``haddr``
     - in
     - 3
     - +1.199
     - +0.203
     - 10
     - +26.681
     - +0.203
   * - ``hready``
     - in
     - 3
     - +1.426
     - +0.382
     - 10
     - +26.908
     - +0.382
   * - ``hsel``
     - in
     - 3
     - +1.423
     - +0.382
     - 10
     - +26.905
     - +0.382
   * - ``hsize``
     - in
     - 3
     - +2.066
     - +0.439
     - 10
     - +27.548
     - +0.439
   * - ``htrans``
     - in
     - 3
     - +1.446
     - +0.378
     - 10
     - +26.928
     - +0.378
   * - ``hwdata``
     - in
     - 3
     - +1.155
     - +0.199
     - 10
     - +26.637
     - +0.199
   * - ``hwrite``
     - in
     - 3
     - +1.773
     - +0.276
     - 10
     - +27.255
     - +0.276
   * - ``rst_n``
     - in
     - 3
     - +0.582
     - +0.224
     - 10
     - +26.064
     - +0.224
   * - ``scan_in``
     - in
     - 3
     - +2.281
     - +0.176
     - 10
     - +27.763
     - +0.176
   * - ``traceN_addr`` (worst ``trace1_addr``)
     - in
     - 3.75
     - +1.065
     - +0.153
     - 10
     - +27.297
     - +0.153
   * - ``traceN_data`` (worst ``trace2_data``)
     - in
     - 3.75
     - +1.137
     - +0.172
     - 10
     - +27.369
     - +0.172
   * - ``traceN_pc`` (worst ``trace1_pc``)
     - in
     - 3.75
     - +1.092
     - +0.263
     - 10
     - +27.324
     - +0.263
   * - ``traceN_size`` (worst ``trace1_size``)
     - in
     - 3.75
     - +1.522
     - +0.199
     - 10
     - +27.754
     - +0.199
   * - ``traceN_valid`` (worst ``trace2_valid``)
     - in
     - 3.75
     - +1.187
     - +0.166
     - 10
     - +27.419
     - +0.166
   * - ``traceN_write`` (worst ``trace1_write``)
     - in
     - 3.75
     - +1.468
     - +0.281
     - 10
     - +27.700
     - +0.281
   * - ``hrdata``
     - out
     - 3
     - +0.741
     - +0.315
     - 10
     - +26.223
     - +0.315
   * - ``hreadyout``
     - out
     - 3
     - +1.136
     - +0.269
     - 10
     - +26.618
     - +0.269
   * - ``hresp``
     - out
     - 3
     - +3.027
     - +0.217
     - 10
     - +28.510
     - +0.217
   * - ``irq``
     - out
     - 3
     - +1.879
     - +0.665
     - 10
     - +27.361
     - +0.665
   * - ``scan_out``
     - out
     - 3
     - +1.581
     - +0.228
     - 10
     - +27.063
     - +0.228

Without a budget: ``clk``, ``scan_en``, ``test_mode``. The clock has none, and
``scan_en`` and ``test_mode`` are held by case analysis in every mode.
