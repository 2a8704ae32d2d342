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
commit 00e0080. Each mode's constraints were read as the flow reads them, on
the sign-off's own extraction of the routed wires at the slow and the fast
corner (``build/signoff/LEVEL/parasitics``), with the specification's
uncertainty and 5% derates. Setup includes recovery, and hold includes
removal. The top is timed on the lane's Liberty views, so its trace inputs end
at the lanes' pins. Run ``make budget-slack`` to measure a new layout.

The sign-off command reports its worst slack over all paths, port paths
included, but not by port, so the tables time the ports again on its
extraction. Its worst figures of the same run stand here for comparison.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup (ns)
     - worst hold (ns)
     - run
   * - ``trace_lane``
     - +0.030
     - +0.076
     - the whole sign-off run in ``build/signoff/trace_lane`` (PASS)
   * - ``trace_compressor``
     - +0.116
     - +0.071
     - the whole sign-off run in ``build/signoff/trace_compressor`` (PASS)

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
     - +1.886
     - +0.131
     - 12
     - +26.368
     - +0.131
   * - ``bist_clear``
     - in
     - 4
     - +2.336
     - +0.118
     - 12
     - +26.818
     - +0.118
   * - ``bist_data``
     - in
     - 4
     - +2.083
     - +0.179
     - 12
     - +26.565
     - +0.179
   * - ``bist_en``
     - in
     - 4
     - +2.294
     - +0.129
     - 12
     - +26.776
     - +0.129
   * - ``bist_men``
     - in
     - 4
     - +2.364
     - +0.137
     - 12
     - +26.846
     - +0.137
   * - ``bist_ren``
     - in
     - 4
     - +2.186
     - +0.169
     - 12
     - +26.668
     - +0.169
   * - ``bist_wen``
     - in
     - 4
     - +2.078
     - +0.197
     - 12
     - +26.560
     - +0.197
   * - ``lane_enable``
     - in
     - 4
     - +2.408
     - +0.129
     - 12
     - +26.890
     - +0.129
   * - ``lane_restart``
     - in
     - 4
     - +2.457
     - +0.121
     - 12
     - +26.939
     - +0.121
   * - ``rec_ready``
     - in
     - 3.5
     - +1.933
     - +0.222
     - 12
     - +25.915
     - +0.222
   * - ``rst_n``
     - in
     - 5
     - +0.090
     - +0.161
     - 12
     - +25.572
     - +0.161
   * - ``scan_in``
     - in
     - 4.5
     - +1.305
     - +0.089
     - 12
     - +26.287
     - +0.089
   * - ``trace_addr``
     - in
     - 5.25
     - +0.946
     - +0.107
     - 12
     - +26.678
     - +0.107
   * - ``trace_data``
     - in
     - 5.25
     - +0.967
     - +0.106
     - 12
     - +26.699
     - +0.106
   * - ``trace_pc``
     - in
     - 5.25
     - +0.967
     - +0.107
     - 12
     - +26.699
     - +0.107
   * - ``trace_size``
     - in
     - 5.25
     - +0.980
     - +0.113
     - 12
     - +26.712
     - +0.113
   * - ``trace_valid``
     - in
     - 5.25
     - +1.248
     - +0.118
     - 12
     - +26.980
     - +0.118
   * - ``trace_write``
     - in
     - 5.25
     - +1.226
     - +0.121
     - 12
     - +26.958
     - +0.121
   * - ``bist_fail``
     - out
     - 4
     - +1.964
     - +0.261
     - 12
     - +26.446
     - +0.261
   * - ``drop_strobe``
     - out
     - 4
     - +2.542
     - +0.149
     - 12
     - +27.024
     - +0.149
   * - ``lane_idle``
     - out
     - 4
     - +0.710
     - +0.351
     - 12
     - +25.192
     - +0.351
   * - ``rec_data``
     - out
     - 3.5
     - +0.633
     - +0.229
     - 12
     - +24.616
     - +0.230
   * - ``rec_delta``
     - out
     - 3.5
     - +0.790
     - +0.241
     - 12
     - +24.773
     - +0.241
   * - ``rec_len``
     - out
     - 3.5
     - +0.934
     - +0.230
     - 12
     - +24.916
     - +0.230
   * - ``rec_valid``
     - out
     - 3.5
     - +0.987
     - +0.272
     - 12
     - +24.969
     - +0.272
   * - ``scan_out``
     - out
     - 4.5
     - +1.010
     - +0.220
     - 12
     - +25.992
     - +0.220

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
     - +0.999
     - +0.209
     - 10
     - +26.481
     - +0.209
   * - ``hready``
     - in
     - 3
     - +1.258
     - +0.430
     - 10
     - +26.740
     - +0.430
   * - ``hsel``
     - in
     - 3
     - +1.244
     - +0.433
     - 10
     - +26.726
     - +0.433
   * - ``hsize``
     - in
     - 3
     - +1.402
     - +0.333
     - 10
     - +26.884
     - +0.333
   * - ``htrans``
     - in
     - 3
     - +1.267
     - +0.428
     - 10
     - +26.749
     - +0.428
   * - ``hwdata``
     - in
     - 3
     - +0.923
     - +0.214
     - 10
     - +26.405
     - +0.214
   * - ``hwrite``
     - in
     - 3
     - +1.485
     - +0.328
     - 10
     - +26.967
     - +0.328
   * - ``rst_n``
     - in
     - 3
     - +0.416
     - +0.142
     - 10
     - +25.898
     - +0.142
   * - ``scan_in``
     - in
     - 3
     - +0.991
     - +0.103
     - 10
     - +26.473
     - +0.103
   * - ``traceN_addr`` (worst ``trace2_addr``)
     - in
     - 3.75
     - +0.842
     - +0.182
     - 10
     - +27.074
     - +0.182
   * - ``traceN_data`` (worst ``trace1_data``)
     - in
     - 3.75
     - +0.667
     - +0.169
     - 10
     - +26.899
     - +0.169
   * - ``traceN_pc`` (worst ``trace1_pc``)
     - in
     - 3.75
     - +0.761
     - +0.180
     - 10
     - +26.993
     - +0.180
   * - ``traceN_size`` (worst ``trace2_size``)
     - in
     - 3.75
     - +0.731
     - +0.173
     - 10
     - +26.963
     - +0.173
   * - ``traceN_valid`` (worst ``trace2_valid``)
     - in
     - 3.75
     - +1.119
     - +0.179
     - 10
     - +27.351
     - +0.179
   * - ``traceN_write`` (worst ``trace2_write``)
     - in
     - 3.75
     - +0.957
     - +0.194
     - 10
     - +27.189
     - +0.194
   * - ``hrdata``
     - out
     - 3
     - +0.222
     - +0.377
     - 10
     - +25.704
     - +0.377
   * - ``hreadyout``
     - out
     - 3
     - +1.465
     - +0.538
     - 10
     - +26.947
     - +0.538
   * - ``hresp``
     - out
     - 3
     - +2.214
     - +0.328
     - 10
     - +27.696
     - +0.328
   * - ``irq``
     - out
     - 3
     - +1.889
     - +0.552
     - 10
     - +27.371
     - +0.552
   * - ``scan_out``
     - out
     - 3
     - +0.942
     - +0.236
     - 10
     - +26.424
     - +0.236

Without a budget: ``clk``, ``scan_en``, ``test_mode``. The clock has none, and
``scan_en`` and ``test_mode`` are held by case analysis in every mode.
