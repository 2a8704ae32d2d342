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
commit d4bcac9. Each mode's constraints were read as the flow reads them, on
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
     - +0.441
     - +0.087
     - the whole sign-off run in ``build/signoff/trace_lane`` (PASS)
   * - ``trace_compressor``
     - +1.176
     - +0.094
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
     - +1.902
     - +0.115
     - 12
     - +26.384
     - +0.115
   * - ``bist_clear``
     - in
     - 4
     - +2.201
     - +0.134
     - 12
     - +26.683
     - +0.134
   * - ``bist_data``
     - in
     - 4
     - +2.058
     - +0.168
     - 12
     - +26.540
     - +0.168
   * - ``bist_en``
     - in
     - 4
     - +2.078
     - +0.166
     - 12
     - +26.560
     - +0.166
   * - ``bist_men``
     - in
     - 4
     - +2.068
     - +0.189
     - 12
     - +26.550
     - +0.189
   * - ``bist_ren``
     - in
     - 4
     - +2.012
     - +0.202
     - 12
     - +26.494
     - +0.202
   * - ``bist_wen``
     - in
     - 4
     - +2.331
     - +0.105
     - 12
     - +26.813
     - +0.105
   * - ``lane_enable``
     - in
     - 4
     - +2.321
     - +0.140
     - 12
     - +26.803
     - +0.140
   * - ``lane_restart``
     - in
     - 4
     - +2.456
     - +0.096
     - 12
     - +26.938
     - +0.096
   * - ``rec_ready``
     - in
     - 3.5
     - +1.676
     - +0.198
     - 12
     - +25.658
     - +0.198
   * - ``rst_n``
     - in
     - 5
     - +0.665
     - +0.206
     - 12
     - +26.147
     - +0.206
   * - ``scan_in``
     - in
     - 4.5
     - +1.484
     - +0.115
     - 12
     - +26.466
     - +0.115
   * - ``trace_addr``
     - in
     - 5.25
     - +1.092
     - +0.102
     - 12
     - +26.824
     - +0.102
   * - ``trace_data``
     - in
     - 5.25
     - +1.178
     - +0.104
     - 12
     - +26.910
     - +0.104
   * - ``trace_pc``
     - in
     - 5.25
     - +1.171
     - +0.102
     - 12
     - +26.903
     - +0.102
   * - ``trace_size``
     - in
     - 5.25
     - +1.191
     - +0.109
     - 12
     - +26.923
     - +0.109
   * - ``trace_valid``
     - in
     - 5.25
     - +1.183
     - +0.111
     - 12
     - +26.915
     - +0.111
   * - ``trace_write``
     - in
     - 5.25
     - +1.192
     - +0.108
     - 12
     - +26.924
     - +0.108
   * - ``bist_fail``
     - out
     - 4
     - +1.999
     - +0.246
     - 12
     - +26.481
     - +0.246
   * - ``drop_strobe``
     - out
     - 4
     - +2.566
     - +0.119
     - 12
     - +27.048
     - +0.119
   * - ``lane_idle``
     - out
     - 4
     - +0.332
     - +0.341
     - 12
     - +24.815
     - +0.341
   * - ``rec_data``
     - out
     - 3.5
     - +1.292
     - +0.189
     - 12
     - +25.274
     - +0.189
   * - ``rec_delta``
     - out
     - 3.5
     - +1.393
     - +0.193
     - 12
     - +25.375
     - +0.193
   * - ``rec_len``
     - out
     - 3.5
     - +1.396
     - +0.185
     - 12
     - +25.378
     - +0.185
   * - ``rec_valid``
     - out
     - 3.5
     - +1.386
     - +0.239
     - 12
     - +25.368
     - +0.239
   * - ``scan_out``
     - out
     - 4.5
     - +1.302
     - +0.208
     - 12
     - +26.284
     - +0.208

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
     - +1.729
     - +0.202
     - 10
     - +27.211
     - +0.202
   * - ``hready``
     - in
     - 3
     - +1.692
     - +0.239
     - 10
     - +27.174
     - +0.239
   * - ``hsel``
     - in
     - 3
     - +1.685
     - +0.240
     - 10
     - +27.167
     - +0.240
   * - ``hsize``
     - in
     - 3
     - +2.232
     - +0.411
     - 10
     - +27.714
     - +0.411
   * - ``htrans``
     - in
     - 3
     - +1.704
     - +0.237
     - 10
     - +27.186
     - +0.237
   * - ``hwdata``
     - in
     - 3
     - +1.602
     - +0.161
     - 10
     - +27.084
     - +0.161
   * - ``hwrite``
     - in
     - 3
     - +1.874
     - +0.247
     - 10
     - +27.356
     - +0.247
   * - ``rst_n``
     - in
     - 3
     - +1.373
     - +0.176
     - 10
     - +26.855
     - +0.176
   * - ``scan_in``
     - in
     - 3
     - +1.823
     - +0.112
     - 10
     - +27.305
     - +0.112
   * - ``traceN_addr`` (worst ``trace2_addr``)
     - in
     - 3.75
     - +1.408
     - +0.166
     - 10
     - +27.640
     - +0.166
   * - ``traceN_data`` (worst ``trace2_data``)
     - in
     - 3.75
     - +1.362
     - +0.167
     - 10
     - +27.594
     - +0.167
   * - ``traceN_pc`` (worst ``trace2_pc``)
     - in
     - 3.75
     - +1.516
     - +0.169
     - 10
     - +27.748
     - +0.169
   * - ``traceN_size`` (worst ``trace2_size``)
     - in
     - 3.75
     - +1.666
     - +0.172
     - 10
     - +27.898
     - +0.172
   * - ``traceN_valid`` (worst ``trace2_valid``)
     - in
     - 3.75
     - +1.618
     - +0.177
     - 10
     - +27.850
     - +0.177
   * - ``traceN_write`` (worst ``trace2_write``)
     - in
     - 3.75
     - +1.691
     - +0.174
     - 10
     - +27.923
     - +0.174
   * - ``hrdata``
     - out
     - 3
     - +1.115
     - +0.400
     - 10
     - +26.598
     - +0.400
   * - ``hreadyout``
     - out
     - 3
     - +2.306
     - +0.320
     - 10
     - +27.789
     - +0.320
   * - ``hresp``
     - out
     - 3
     - +2.875
     - +0.116
     - 10
     - +28.357
     - +0.116
   * - ``irq``
     - out
     - 3
     - +2.000
     - +0.576
     - 10
     - +27.482
     - +0.576
   * - ``scan_out``
     - out
     - 3
     - +1.689
     - +0.289
     - 10
     - +27.171
     - +0.289

Without a budget: ``clk``, ``scan_en``, ``test_mode``. The clock has none, and
``scan_en`` and ``test_mode`` are held by case analysis in every mode.
