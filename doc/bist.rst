Memory BIST port map
====================

The memory BIST controller at the top (``u_mbist``) tests all 16 SRAMs at
once: the three tables of each of the four lanes and the four trace buffer
SRAMs. Software starts it and reads the result over AHB-Lite. Every macro
is tested through its own BIST port (``A_BIST_*``), so the functional
address, data and enable pins carry no test logic. The controller sends
each lane one command a cycle over the lane's ``bist_*`` port, and the
buffer's four SRAMs get the same commands from a fifth copy of the lane's
BIST block (``u_buffer_bist``) inside the top.

Registers
---------

The registers are those of the AHB-Lite slave (see *Trace compressor
interface*, section *Registers*). The table lists the bits that the test
uses. Every register access is a 32-bit transfer (``hsize`` 2), because a
register write of another size gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 40 20

   * - offset
     - register
     - bits
     - meaning
     - access
   * - 0x2000
     - ``CTRL``
     - [3:0]
     - lane enables, which must be 0 for a start
     - read, write
   * - 0x2000
     - ``CTRL``
     - [4]
     - flush, which empties disabled lanes when the buffer is full
     - read, write
   * - 0x2004
     - ``STATUS``
     - [3:0]
     - ``lane_idle`` of lanes 3 to 0
     - read
   * - 0x2004
     - ``STATUS``
     - [4]
     - packer empty
     - read
   * - 0x2004
     - ``STATUS``
     - [6]
     - BIST owns the macros
     - read
   * - 0x2004
     - ``STATUS``
     - [10:7]
     - ``lane_enable`` as driven to the lanes, 0 while BIST owns the macros
     - read
   * - 0x2018
     - ``IRQ_ENABLE``
     - [1]
     - raise ``irq`` when BIST is done
     - read, write
   * - 0x201C
     - ``IRQ_STATUS``
     - [1]
     - BIST done
     - read, write 1 to clear
   * - 0x2020
     - ``BIST_CTRL``
     - [0]
     - start
     - write, reads 0
   * - 0x2024
     - ``BIST_STATUS``
     - [15:0]
     - fail flags, loaded when the march is done, 0 while it runs
     - read
   * - 0x2024
     - ``BIST_STATUS``
     - [16]
     - done
     - read
   * - 0x2024
     - ``BIST_STATUS``
     - [17]
     - refused, the last start was not accepted
     - read
   * - 0x2024
     - ``BIST_STATUS``
     - [18]
     - running, the same as ``STATUS[6]``
     - read
   * - 0x2028
     - ``BIST_CYCLES``
     - [31:0]
     - cycles from the start to done, counted by a 16-bit counter, so bits
       31:16 read 0
     - read

Every bit resets to 0, except ``STATUS[4:0]``, which read 1 after reset.

Fail flags
----------

A flag reads 1 when a read of the march returned data that differed from
the pattern written. Instance paths are those of the routed netlists: the
lane's instance in the top, then the macro inside the lane's netlist. Lane
*N* drives flags 3 *N* to 3 *N* + 2 from its ``bist_fail[2:0]``.

.. list-table::
   :header-rows: 1

   * - flag
     - lane
     - table
     - macro instance
   * - 0
     - 0
     - stride table
     - ``u_lane0/u_stride_sram.u_macro``
   * - 1
     - 0
     - value history table
     - ``u_lane0/u_history_sram.u_macro``
   * - 2
     - 0
     - difference table
     - ``u_lane0/u_difference_sram.u_macro``
   * - 3
     - 1
     - stride table
     - ``u_lane1/u_stride_sram.u_macro``
   * - 4
     - 1
     - value history table
     - ``u_lane1/u_history_sram.u_macro``
   * - 5
     - 1
     - difference table
     - ``u_lane1/u_difference_sram.u_macro``
   * - 6
     - 2
     - stride table
     - ``u_lane2/u_stride_sram.u_macro``
   * - 7
     - 2
     - value history table
     - ``u_lane2/u_history_sram.u_macro``
   * - 8
     - 2
     - difference table
     - ``u_lane2/u_difference_sram.u_macro``
   * - 9
     - 3
     - stride table
     - ``u_lane3/u_stride_sram.u_macro``
   * - 10
     - 3
     - value history table
     - ``u_lane3/u_history_sram.u_macro``
   * - 11
     - 3
     - difference table
     - ``u_lane3/u_difference_sram.u_macro``
   * - 12
     - top
     - trace buffer, words *w* with *w* mod 4 = 0
     - ``u_buffer.u_sram0.u_macro``
   * - 13
     - top
     - trace buffer, words *w* with *w* mod 4 = 1
     - ``u_buffer.u_sram1.u_macro``
   * - 14
     - top
     - trace buffer, words *w* with *w* mod 4 = 2
     - ``u_buffer.u_sram2.u_macro``
   * - 15
     - top
     - trace buffer, words *w* with *w* mod 4 = 3
     - ``u_buffer.u_sram3.u_macro``

Lane BIST port
--------------

The lane's BIST port is registered at the lane's edge, and the lane drives
its three macros' ``A_BIST_*`` pins from those registers. A command
presented in cycle *k* is performed at edge *k* + 2. Its timing at the
lane's edge is given in *Trace compressor interface*, section *Lane BIST
port*, and its budget in *Port budgets*.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - drives or shows
   * - ``bist_en``
     - in
     - 1
     - ``A_BIST_EN`` of all three macros, which hands them to the BIST port
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``
   * - ``bist_addr``
     - in
     - 8
     - ``A_BIST_ADDR``
   * - ``bist_data``
     - in
     - 1
     - the march value, which the lane expands to the checkerboard on
       ``A_BIST_DIN``, with ``A_BIST_BM`` all ones
   * - ``bist_clear``
     - in
     - 1
     - clears the three fail flags
   * - ``bist_fail``
     - out
     - 3
     - sticky flags of the stride ([0]), value history ([1]) and difference
       ([2]) tables

The checkerboard bit *i* of word address *a* is ``data ^ a[0] ^ i[0]``. A
read is compared with the pattern of the value that its command carried,
and a mismatch of a read presented in cycle *k* sets its flag by cycle
*k* + 4.

March
-----

The controller runs March C- with the checkerboard background on all 16
macros in parallel, one operation a cycle:

``up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)``

That is 10 operations on each of the 256 words, 2,560 cycles. The whole
run, as ``BIST_CYCLES`` counts it, adds 10 cycles, which gives 2,570 when
the lanes are already quiet at the start.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - what happens
   * - settle
     - 4
     - waits for four cycles in which every lane is disabled and idle and
       the packer is empty. A start is accepted only in that state, with
       every lane idle also in the cycle before, and the enables stay 0
       while BIST owns the macros, so the four cycles follow the start at
       once and no entry reaches the buffer during them
   * - enable
     - 1
     - ``A_BIST_EN`` rises with no operation
   * - march
     - 2,560
     - the six elements above
   * - disable
     - 1
     - ``A_BIST_EN`` falls with no operation
   * - drain
     - 4
     - the last compare reaches the flags, and the enable has been low at
       the macros for two cycles

The gate-level run on the routed netlists of both levels (``make
gate-bist``, in ``make signoff`` at commit 40cde0c) read ``BIST_CYCLES``
as 2,570, with all 16 flags at 0, against the specification's limit of
6,000 cycles. Its testbench saw ``done`` 2,572 cycles after the start,
since it polls ``BIST_STATUS``. On the same routed netlists, rebuilt from
the sources of that commit, ``make gate-bist`` gave 2,570 cycles again,
and ``make gate-bist-bad``, with one stuck bit in
``u_lane2/u_history_sram.u_macro``, set flag 7 alone.

The gate-level testbench takes the clock period from ``+period_ns``
(7.518 ns by default). For the 150 MHz speed grade of release 1.3 the run
is also made at 6.666 ns, against the same limit of 6,000 cycles. It has
not been run at that period yet, and its figures will come from the
release run.

Running the test
----------------

The march overwrites every buffer word and leaves every lane's tables
undefined until its next restart. Register accesses are served as usual
during the march, and a buffer read gets ERROR. To run the test, follow
these steps:

1. Write ``CTRL`` with bits [3:0] at 0 to disable every lane. If the buffer
   is full in queue mode, also set ``CTRL[4]`` (flush) so that the lanes
   empty without waiting for buffer room.
2. Read ``STATUS``, then read the buffer words from ``RD_PTR`` up to
   ``WR_PTR[10:0]`` that you still need and, in queue mode, write
   ``RD_PTR`` past them. Repeat this step until the ``STATUS`` read at its
   start shows bits [4:0] all 1, that is, every lane idle and the packer
   empty. With every lane disabled, nothing is written to the buffer after
   such a ``STATUS`` read, so the ``WR_PTR`` read that follows it is final
   and every full word up to it has been read when the step ends. In
   queue mode the packer keeps its last bits until the buffer has room for
   them, so a full buffer never shows the packer empty until ``RD_PTR``
   moves.
3. To be interrupted at the end, set bit 1 of ``IRQ_ENABLE`` and keep its
   other bits as read (read-modify-write). From release 1.2 on a write
   also sets ``IRQ_ENABLE[2]``, the drop interrupt's enable, to bit 2 of the
   data, so a write of bit 1 alone turns the drop interrupt off.
4. Write 1 to ``BIST_CTRL``.
5. Read ``BIST_STATUS``. Bit 18 (running) shows that the start was
   accepted. Bit 17 (refused) shows that a lane was enabled or busy or the
   packer held data, and you then return to step 2.
6. Wait until ``BIST_STATUS[16]`` (done) is 1, by polling or for ``irq``
   with ``IRQ_STATUS[1]`` set. This takes 2,570 cycles, about 19.3 us at
   133 MHz and 17.1 us at 150 MHz.
7. Read ``BIST_STATUS[15:0]``. A value of 0 means that every macro passed,
   and each bit at 1 names the failing macro in the table above.
   ``BIST_CYCLES`` gives the length of the run.
8. Write ``IRQ_STATUS`` with bit 1 set to clear the interrupt.
9. Write ``RD_PTR`` with ``WR_PTR[10:0]``, clear the flush, and write
   ``CTRL`` to enable the lanes again. Each enabled lane starts with a
   start restart, which clears its tables.

A start written while the march runs is refused and sets bit 17, and the
running march goes on. ``done``, ``refused`` and the flags are cleared by
the next accepted start, and by a reset.
