Layout after the third review's fixes
=====================================

The fixes for R16 to R20 changed both levels' RTL (commit 613e4bb). The
lane gained a restart bit in each FIFO entry and a 40-bit register for the
time of the entries leaving the FIFO, and the top a 16-entry SYNC table.
Three runs followed before both levels were clean again.

Scan chains over 500
--------------------

At ``FIFO_DEPTH`` 16 the lane had 4,002 registers, two more than eight
chains of 500 hold, and the floorplan check of the placed lane failed:

.. code-block:: text

   FAIL scan chains: 8 chains of 495 to 501 flip-flops, 4002 of 4002 scan flip-flops, limit 500

A FIFO entry costs 100 registers, so the depth is now 15, within the 8 to
20 that the requirements accept (commit 9da9445). The lane then has 3,901
registers in chains of 485 to 488, and 12,172 logic cells. The testbench's
timing run had queued its store behind 15 records, which assumed 16
entries, and was changed to 14 (commit 3d8ea47).

Clock at the output queue
-------------------------

The lane's whole run at commit 9da9445 failed the skew at port registers:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.58224 ns (at most 0.5), u_encoder.g_slot[0].stored[52]$_DFF_P_/CLK at 1.905, mean 1.323; 110 of 1614 port registers over

The clock gate of output slot 0 received its clock 0.56 ns after the other
seven slot gates. Its branch hung on a ``sg13g2_buf_2`` that drove 183 fF
with a slew of 0.58 ns, because the lead buffer of an SRAM clock had been
tapped onto the same net and placed in front of the SRAM's pins, far from
that driver. The layout script now makes the tap's driver a
``sg13g2_buf_16`` whenever it taps a net for an SRAM (commit 63ac931).

.. list-table:: Lane sign-off checks clocks and slack
   :header-rows: 1

   * - figure
     - commit 9da9445
     - commit 63ac931
   * - skew at port registers
     - 0.582 ns, 110 registers over
     - 0.078 ns
   * - setup, slow corner
     - +0.349 ns
     - +0.289 ns
   * - hold, fast corner
     - +0.041 ns
     - +0.085 ns

Partial runs of both levels at commit 63ac931, every check but the
testbench family and the decks, passed 22 checks each. The whole runs of
both levels are recorded in *Whole sign-off of both levels*.
