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

Lane budgets at 150 MHz
-----------------------

At 150 MHz a path across a lane's edge has 6.441 ns, the 6.666 ns period
less the same 0.225 ns of uncertainty. The top's budgets stay as they are in
nanoseconds, so the 0.852 ns that the shorter period takes comes out of the
lane's share or the top's own wire. The 150 MHz constraints of the lane
(``constraints/trace_lane/budgets_150.sdc``) give these budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside, func and bist (ns)
     - lane keeps (ns)
   * - ``trace_*``
     - in
     - 5.25
     - 1.19
   * - ``rec_valid``, ``rec_data``, ``rec_len``, ``rec_delta``
     - out
     - 3.5
     - 2.94
   * - ``rec_ready``
     - in
     - 3.5
     - 2.94
   * - ``lane_enable``, ``lane_restart``
     - in
     - 4.0
     - 2.44
   * - ``lane_idle``, ``drop_strobe``
     - out
     - 3.0
     - 3.44
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 4.0
     - 2.44
   * - ``bist_fail``
     - out
     - 3.0
     - 3.44
   * - ``rst_n``
     - in
     - 4.6
     - 1.84
   * - ``scan_in``
     - in
     - 4.5
     - 1.94
   * - ``scan_out``
     - out
     - 4.5
     - 1.94

Shift keeps the 12.0 ns of the 133 MHz grade, since its period does not
change.

The figures come from release 1.2's routed levels (commit 9418b18), timed
at 6.666 ns on the sign-off's extraction, each level alone and the top with
its four lanes flat. For a port whose flat path passes by *F* while the lane
alone misses by *M* on its old budget *B*, the top's wire and the outside
take *B* - *M* - *F*, and the lane needs 6.441 ns less that and less *F*.
The new budget lies between the two, with margin at both ends.

* ``rst_n``: the lane missed recovery by 0.249 ns on 5.0 ns, and flat the
  same paths passed by 0.367 ns. The top's 3.0 ns and its reset tree take
  4.38 ns, and the lane's own tree needs 1.69 ns, so the budget can lie
  between 4.38 and 4.75 ns. At 4.6 ns the lane keeps 0.15 ns and the top
  0.22 ns. The miss was the budget's, not the logic's.
* ``lane_idle`` and ``drop_strobe``: the lane missed ``lane_idle`` by
  0.011 ns on 4.0 ns, while flat it passed by 2.878 ns, since the slave
  registers both strobes beside the spine. The top takes 1.11 ns, and 3.0 ns
  leaves it 1.89 ns. ``bist_fail`` passed flat by 3.98 ns and takes the same
  budget.
* The trace inputs keep 5.25 ns, the top's 3.75 ns and its 1.5 ns of wire,
  since the lane registers them at its edge and passed at 6.666 ns. The
  record port keeps 3.5 ns each way. Release 1.2's lane missed ``rec_data``
  by 0.025 ns on it, which the lane's layout at 6.666 ns closes, while flat
  the record port passed by 0.148 ns.
* The other inputs passed flat by 3.9 to 4.3 ns and keep their budgets.

The 133 MHz budgets above stay for the 133 MHz grade, and the one layout
passes both.

.. The section below is generated by flow/handoff/budget_slack.py (make budget-slack). Do not edit it.

Measured slack
--------------

The tables give the worst slack of the paths through each port against its
budget, on the final databases that ``make lane-views top-final`` gives at
commit e9cce7e. Each mode's constraints were read as the flow reads them, on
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
     - +0.275
     - +0.059
     - the whole sign-off run in ``build/signoff/trace_lane`` (PASS)
   * - ``trace_compressor``
     - +1.068
     - +0.082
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
     - +2.073
     - +0.117
     - 12
     - +26.555
     - +0.117
   * - ``bist_clear``
     - in
     - 4
     - +2.049
     - +0.205
     - 12
     - +26.531
     - +0.205
   * - ``bist_data``
     - in
     - 4
     - +1.995
     - +0.198
     - 12
     - +26.477
     - +0.198
   * - ``bist_en``
     - in
     - 4
     - +2.107
     - +0.172
     - 12
     - +26.589
     - +0.172
   * - ``bist_men``
     - in
     - 4
     - +1.962
     - +0.227
     - 12
     - +26.444
     - +0.227
   * - ``bist_ren``
     - in
     - 4
     - +2.202
     - +0.168
     - 12
     - +26.684
     - +0.168
   * - ``bist_wen``
     - in
     - 4
     - +2.085
     - +0.196
     - 12
     - +26.567
     - +0.196
   * - ``lane_enable``
     - in
     - 4
     - +2.510
     - +0.088
     - 12
     - +26.992
     - +0.088
   * - ``lane_restart``
     - in
     - 4
     - +2.424
     - +0.122
     - 12
     - +26.906
     - +0.122
   * - ``rec_ready``
     - in
     - 3.5
     - +1.798
     - +0.226
     - 12
     - +25.780
     - +0.226
   * - ``rst_n``
     - in
     - 5
     - +0.534
     - +0.209
     - 12
     - +26.016
     - +0.209
   * - ``scan_in``
     - in
     - 4.5
     - +1.438
     - +0.095
     - 12
     - +26.420
     - +0.095
   * - ``trace_addr``
     - in
     - 5.25
     - +0.938
     - +0.099
     - 12
     - +26.670
     - +0.099
   * - ``trace_data``
     - in
     - 5.25
     - +1.195
     - +0.103
     - 12
     - +26.927
     - +0.103
   * - ``trace_pc``
     - in
     - 5.25
     - +1.210
     - +0.102
     - 12
     - +26.942
     - +0.102
   * - ``trace_size``
     - in
     - 5.25
     - +1.220
     - +0.109
     - 12
     - +26.952
     - +0.109
   * - ``trace_valid``
     - in
     - 5.25
     - +1.232
     - +0.106
     - 12
     - +26.964
     - +0.106
   * - ``trace_write``
     - in
     - 5.25
     - +1.242
     - +0.103
     - 12
     - +26.974
     - +0.103
   * - ``bist_fail``
     - out
     - 4
     - +1.955
     - +0.265
     - 12
     - +26.437
     - +0.265
   * - ``drop_strobe``
     - out
     - 4
     - +2.552
     - +0.130
     - 12
     - +27.034
     - +0.130
   * - ``lane_idle``
     - out
     - 4
     - +0.197
     - +0.375
     - 12
     - +24.679
     - +0.375
   * - ``rec_data``
     - out
     - 3.5
     - +1.186
     - +0.187
     - 12
     - +25.168
     - +0.187
   * - ``rec_delta``
     - out
     - 3.5
     - +1.223
     - +0.190
     - 12
     - +25.205
     - +0.190
   * - ``rec_len``
     - out
     - 3.5
     - +1.106
     - +0.276
     - 12
     - +25.088
     - +0.276
   * - ``rec_valid``
     - out
     - 3.5
     - +1.463
     - +0.336
     - 12
     - +25.445
     - +0.336
   * - ``scan_out``
     - out
     - 4.5
     - +1.439
     - +0.200
     - 12
     - +26.421
     - +0.200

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
     - +1.440
     - +0.200
     - 10
     - +26.922
     - +0.200
   * - ``hready``
     - in
     - 3
     - +1.286
     - +0.271
     - 10
     - +26.768
     - +0.271
   * - ``hsel``
     - in
     - 3
     - +1.279
     - +0.273
     - 10
     - +26.761
     - +0.273
   * - ``hsize``
     - in
     - 3
     - +2.130
     - +0.389
     - 10
     - +27.612
     - +0.389
   * - ``htrans``
     - in
     - 3
     - +1.302
     - +0.269
     - 10
     - +26.784
     - +0.269
   * - ``hwdata``
     - in
     - 3
     - +1.347
     - +0.233
     - 10
     - +26.829
     - +0.233
   * - ``hwrite``
     - in
     - 3
     - +1.807
     - +0.174
     - 10
     - +27.289
     - +0.174
   * - ``rst_n``
     - in
     - 3
     - +1.186
     - +0.173
     - 10
     - +26.668
     - +0.173
   * - ``scan_in``
     - in
     - 3
     - +1.921
     - +0.107
     - 10
     - +27.403
     - +0.107
   * - ``traceN_addr`` (worst ``trace1_addr``)
     - in
     - 3.75
     - +1.389
     - +0.165
     - 10
     - +27.621
     - +0.165
   * - ``traceN_data`` (worst ``trace1_data``)
     - in
     - 3.75
     - +1.440
     - +0.140
     - 10
     - +27.672
     - +0.140
   * - ``traceN_pc`` (worst ``trace1_pc``)
     - in
     - 3.75
     - +1.439
     - +0.165
     - 10
     - +27.671
     - +0.165
   * - ``traceN_size`` (worst ``trace1_size``)
     - in
     - 3.75
     - +1.541
     - +0.193
     - 10
     - +27.773
     - +0.193
   * - ``traceN_valid`` (worst ``trace1_valid``)
     - in
     - 3.75
     - +1.447
     - +0.185
     - 10
     - +27.679
     - +0.185
   * - ``traceN_write`` (worst ``trace2_write``)
     - in
     - 3.75
     - +1.576
     - +0.174
     - 10
     - +27.808
     - +0.174
   * - ``hrdata``
     - out
     - 3
     - +1.022
     - +0.410
     - 10
     - +26.504
     - +0.410
   * - ``hreadyout``
     - out
     - 3
     - +2.071
     - +0.460
     - 10
     - +27.553
     - +0.460
   * - ``hresp``
     - out
     - 3
     - +2.618
     - +0.144
     - 10
     - +28.100
     - +0.144
   * - ``irq``
     - out
     - 3
     - +2.003
     - +0.592
     - 10
     - +27.485
     - +0.592
   * - ``scan_out``
     - out
     - 3
     - +1.623
     - +0.171
     - 10
     - +27.105
     - +0.171

Without a budget: ``clk``, ``scan_en``, ``test_mode``. The clock has none, and
``scan_en`` and ``test_mode`` are held by case analysis in every mode.
