Lane port budgets
=================

Every path that crosses a lane's edge runs from a register at one level to a
register at the other. At 133 MHz such a path has 7.293 ns, the 7.518 ns
period less 0.225 ns of setup uncertainty. The budget of a port is the part
of that time spent outside the lane, counted from the mean clock arrival at
the lane's registers. The lane keeps the rest for its own logic and wire.

The budgets follow from the top's floorplan (see *Floorplan*, section
*Top*). All four lanes share one layout, so each budget covers the lane
that lies farthest from the other end of its path.

Budgets
-------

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
