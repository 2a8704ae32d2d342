Integration guide
=================

The trace compressor (``trace_compressor``) is a hard block for the
microcontroller's top level. It takes one retired load or store a cycle
from each of the four cores, writes a compressed trace into its own 8 KB
buffer, and serves the buffer and its registers as an AHB-Lite slave. It
holds four placed lanes (``trace_lane``) and 16 SRAMs of the IHP SG13G2
kit, and runs on one clock, ``clk``. This guide gives what you need to
place it, connect it and time its ports in the chip. What the block does at
its ports is specified in *Trace compressor interface*, the scan chains are
listed in *Scan port map* and the memory test in *Memory BIST port map*.

Hand-off views
--------------

``make handoff`` writes every view from the final databases of both levels
into ``build/handoff/`` and lists the files with their sizes. A view that
the tools cannot write fails the target, with the tool's message, and so
does an abstract or timing view that fails its checks (see *Using the
block's abstract and timing views*). The layout figures below come from
the same build, so run ``make handoff-docs`` after every routed build that
you hand over.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``trace_compressor/trace_compressor.gds``
     - the block's layout, with the four lanes and the SRAMs merged in
   * - ``trace_compressor/trace_compressor.lef``
     - the block's abstract for the chip's floorplan, with its signal pins,
       its TopMetal2 supply pins and an obstruction over the whole outline
       on every layer that it uses
   * - ``trace_compressor/trace_compressor_slow.lib``, ``_typ.lib``,
       ``_fast.lib``
     - the block's timing model at each corner, each written in a run of
       its own
   * - ``trace_compressor/trace_compressor.v``
     - routed netlist, the lanes as instances of ``trace_lane``
   * - ``trace_compressor/trace_compressor_flat.v``
     - the same with the lane's routed module appended, so that one file
       holds the whole design
   * - ``trace_compressor/trace_compressor_power.v``,
       ``trace_compressor/trace_compressor_flat_power.v``
     - the two netlists with supply connections, for LVS
   * - ``trace_compressor/trace_compressor.spef``
     - parasitics of the top's routed wires
   * - ``trace_compressor/trace_compressor_func.sdc``,
       ``_shift.sdc``, ``_bist.sdc``
     - the constraints of each mode, resolved against the built clock tree
   * - ``trace_lane/trace_lane.gds``, ``trace_lane.lef``
     - the lane's layout and its abstract, with its pins, obstructions and
       TopMetal1 supply pins as the top uses them
   * - ``trace_lane/trace_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the lane's timing model at each corner, each written in a run of
       its own
   * - ``trace_lane/trace_lane.v``, ``trace_lane_power.v``
     - the lane's routed netlist, without and with supply connections
   * - ``trace_lane/trace_lane.spef``
     - parasitics of the lane's routed wires, which you read below each
       lane instance
   * - ``trace_lane/trace_lane_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the lane's constraints of each mode, with its port budgets

The kit's extraction rules hold one model, so each level has one SPEF,
which serves the slow, typical and fast corners alike. The sign-off scaled
its own extraction by 1.12 at the slow corner and 0.88 at the fast one
(*Sign-off*, section *What is not checked*). The SDC files stand on their
own, since every budget is written with the register that it counts
from.

Using the block's abstract and timing views
-------------------------------------------

Read ``trace_compressor.lef`` after the kit's technology LEF and place the
block as a macro. The abstract gives the outline, every signal pin on the
die edge and the ``VDD`` and ``VSS`` stripes, and it obstructs Metal1 to
TopMetal2 over the whole outline. The chip's router therefore reaches the
signal pins from outside the outline only, and the supply stripes at
their ends, as *Outline and pins* and *Supply* describe.

Time the chip one corner at a time, with the block's view of that corner
alone. Each view was written from the routed top on its extracted wires,
with the lane's view of the same corner in each of the four lanes:

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SRAMs
     - lanes
   * - ``trace_compressor_slow.lib``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``trace_lane_slow.lib``
   * - ``trace_compressor_typ.lib``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``trace_lane_typ.lib``
   * - ``trace_compressor_fast.lib``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``trace_lane_fast.lib``

Each view is written in a run of its own, because with the slow and the
fast corner loaded in one run the router wrote the slow corner's minimum
period of ``clk`` into the fast view.

Each view models the functional mode as one cell, ``trace_compressor``.
Every output has its delay from ``clk`` and every input its setup and
hold against ``clk``, with the block's clock tree inside these arcs, and
``clk`` carries the block's minimum period and pulse width and its
shortest and longest clock path. Inputs without arcs are ``scan_en`` and
``test_mode``, which the mode holds at 0, and the inputs that reach no
register: ``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:11]``, which the
AHB-Lite slave ignores, and the two low bits of each ``traceN_pc``, which
the lanes ignore. The BIST and shift modes are not modelled. The
BIST mode keeps the functional port budgets and was signed off inside the
block. Time scan shift from the netlist and
``trace_compressor_shift.sdc``, or against the budgets above.

The views were written without drivers at the inputs, so the arcs start at
the pin and your own driver and wire come on top. Output delays are tables
over the load, so the chip's load sets them. The views rest on the flow's
single extraction and on the lane's views, as the top's own timing does.
The sign-off's scaled extraction and flat timing of both levels are
therefore not in them, and the measured slack in *Port budgets* remains
the figure to hold the chip's paths against.

Before it lists the views, ``make handoff`` checks the abstract and the
three timing views of each level against the level's routed netlist and
DEF, and prints what it found. A view that fails is taken out of
``build/handoff/`` and fails the target.

.. list-table::
   :header-rows: 1

   * - view
     - passes when
   * - abstract
     - one ``CLASS BLOCK`` macro of the level's name, the size of the
       routed die, one pin for each port of the netlist with its
       direction, every signal pin on the outline's edge and every shape
       inside it, ``VDD`` as power and ``VSS`` as ground, and obstructions
   * - timing view of a corner
     - the library named for the level and corner, written at the corner's
       voltage and temperature, an area within the outline, one pin for
       each port with its direction, one clock with a minimum period and
       pulse width, setup and hold on every input except the clock and
       the inputs that the mode holds or that reach no check through
       buffers, and a delay from the clock at every output
   * - corners
     - the same arcs at every corner, and the minimum period, the clock
       paths and every output's earliest and latest delay from the clock
       (at the smallest slew and load) below the next slower corner's

Layout figures
--------------

The figures in this table come from the routed layout and are written by
``make layout-figures`` (part of ``make handoff-docs``). The committed table
comes from the release run named in the README. Every other figure in this
guide is a requirement or a design choice.

.. Begin of the table that flow/handoff/layout_figures.py writes (make layout-figures). Do not edit it.

.. list-table:: Layout figures of the routed build
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 2,936.64 x 1,833.30 um, 5.38 mm2, 1.60:1
     - ``make top-final``, commit d4bcac9
   * - lane (``trace_lane``, four placed)
     - 1,344.96 x 710.64 um
     - ``make top-final``, commit d4bcac9
   * - rows inside the die edge
     - west 5.28, east 5.28, south 11.34, north 11.34 um
     - ``make top-final``, commit d4bcac9
   * - signal pins, north edge
     - 400 on Metal2, Metal4, 1,050.72 to 1,884.96 um from the west edge
     - ``make top-final``, commit d4bcac9
   * - signal pins, south edge
     - 173 on Metal2, Metal4, 1,358.88 to 1,577.76 um from the west edge
     - ``make top-final``, commit d4bcac9
   * - signal pins, east edge
     - none
     - ``make top-final``, commit d4bcac9
   * - signal pins, west edge
     - none
     - ``make top-final``, commit d4bcac9
   * - supply pin ``VDD``
     - 48 horizontal TopMetal2 stripes, 2.2 um wide at a 37.8 um pitch, the first centred 40.24 um from the south edge, each from 5.28 to 2,931.36 um from the west edge
     - ``make top-final``, commit d4bcac9
   * - supply pin ``VSS``
     - 48 horizontal TopMetal2 stripes, 2.2 um wide at a 37.8 um pitch, the first centred 21.34 um from the south edge, each from 5.28 to 2,931.36 um from the west edge; a piece centred 1,806.00 um from the south edge, from 5.28 to 1,377.18 um; a piece centred 1,806.00 um from the south edge, from 1,563.98 to 2,931.36 um
     - ``make top-final``, commit d4bcac9
   * - layers of the top's signal wires
     - Metal1, Metal2, Metal3, Metal4, Metal5
     - ``make top-final``, commit d4bcac9
   * - layers of the top's supply grid
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - ``make top-final``, commit d4bcac9
   * - clock arrival at the top's registers, slow corner
     - mean 2.103 ns, 2.015 to 2.177 ns over 2685 registers
     - ``make top-final``, commit d4bcac9, flow extraction
   * - clock arrival at the top's registers, fast corner
     - mean 0.911 ns, 0.865 to 0.955 ns over 2685 registers
     - ``make top-final``, commit d4bcac9, flow extraction
   * - power, one lane
     - 17.10 mW
     - sign-off run recorded in ``runs/signoff.csv`` (commit d4bcac9), typical corner, testbench workload
   * - power, whole block, four lanes included
     - 91.91 mW
     - sign-off run recorded in ``runs/signoff.csv`` (commit d4bcac9), typical corner, testbench workload

.. End of the generated table.

Outline and pins
----------------

The block is a rectangle of about 1.6:1. The four trace ports enter on the
north edge in core order, core 0 at the west end. The AHB-Lite port,
``clk``, ``rst_n``, ``irq`` and the test ports (``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``) are on the south edge. The east
and west edges carry no signal pins. Every signal pin is a small shape on
the die edge, reached from outside the outline.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and its ground
``VSS``. The SRAM arrays are on ``VDD`` too. Both nets are pins on
horizontal TopMetal2 stripes across the block, alternating ``VDD`` and
``VSS``, that stop inside the west and east edges by the margin that the
layout table gives. Connect every stripe at both ends by running TopMetal2
stripes of the chip, at the same height and width, across that margin to
meet them, because TopMetal1 and the lower layers are in use inside the
block. The chip's grid therefore follows the block's stripe pitch along
both edges.

The specification's static IR drop of 3% per rail is shared between the
block's levels, 2% to a lane and 1% to the top's grid, and both were
measured from ideal supplies at the block's stripes. The chip's own drop
comes on top. The cells were timed at 1.08 V at the slow corner, so keep
the supply at the block's stripes high enough that the cells still see
1.08 V after the block's own drop.

Clock
-----

``clk`` is the only clock. It runs at the speed grade's frequency in
functional and BIST operation and at 25 MHz (40 ns) or slower in scan
shift. The AHB-Lite slave runs on the same clock, so the chip's AHB-Lite
fabric must run on ``clk`` too, since the block has no clock-domain
crossing.

From release 1.3 on the block comes in two speed grades, both from one
layout at each level. The grades have the same outline, the same pins and
the same port budgets in nanoseconds (section *Port budgets*), and they
share one set of Liberty views. The 150 MHz grade adds its own constraints
of the functional and BIST modes at each level
(``constraints/trace_compressor/func_150.sdc`` and ``bist_150.sdc``,
``constraints/trace_lane/func_150.sdc`` and ``bist_150.sdc``) and the
lane's port budgets at that period
(``constraints/trace_lane/budgets_150.sdc``). Scan shift uses the same
constraints in both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sign-off configurations
     - status
   * - 150 MHz
     - 6.666 ns
     - ``trace_lane_150``, ``trace_compressor_150``
     - signed off in release 1.3 (commit 004e727)
   * - 133 MHz
     - 7.518 ns
     - ``trace_lane``, ``trace_compressor`` (the specification's)
     - signed off in release 1.3 (commit 004e727) on the same layout

The block has its own clock tree from the ``clk`` pin to every register,
the lanes' registers included. Every port budget counts from the mean
arrival of ``clk`` at the top's own registers, the figure in the layout
table. Balance the chip's tree so that the chip's registers that talk to
the block are clocked at the block's ``clk`` pin time plus that mean
arrival, which means treating the ``clk`` pin as a sink whose insertion
delay is the mean arrival at each corner. Any offset between the two
comes off the margins of the port paths. The spread of arrival times
inside the block is covered by the block's own sign-off.

Reset
-----

``rst_n`` is active low. It may be asserted asynchronously, and must be
released synchronously to ``clk``, as HRESETn is. Release it from a reset
synchronizer on the chip's ``clk`` tree, so that the release meets the
3.0 ns budget below, since the block has no synchronizer of its own and
times the release as recovery and removal at every register. Hold
``rst_n`` low for at least 4 cycles of ``clk`` with the clock running,
which is how the reset checks ran. While ``rst_n`` is low, ``hreadyout`` is
1, ``hresp`` is OKAY and ``irq`` is 0. A reset of the block is a reset of
all of it. The lanes share ``rst_n`` with the top.

Port budgets
------------

Release 1.2 was signed off against these budgets, each counted from the
mean clock arrival at the top's registers. Both speed grades of release
1.3 keep them in nanoseconds, so the chip's side of each port path does
not change with the grade. An input delay is the latest time at which the
chip's signal may arrive at the pin after that clock edge, and an output
delay is the time that the chip needs after the pin
before its capturing edge. Minimum delays are 0 ns, so the chip must hold
each input until the clock edge and may capture each output at the edge.
Inputs were timed as driven by ``sg13g2_buf_4`` and outputs with 20 fF, so
drive each input at least that strongly and buffer an output that sees a
larger load. The measured slack of each port is in *Port budgets*,
section *Measured slack*.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input delay (ns)
     - output delay (ns)
     - the chip must guarantee
   * - trace ports of cores 0 to 3
     - ``traceN_valid``, ``traceN_pc``, ``traceN_addr``, ``traceN_data``,
       ``traceN_size``, ``traceN_write``
     - 3.75
     -
     - each core's retired access registered and valid at the pins 3.75 ns
       after the clock edge, across the die
   * - AHB-Lite slave
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``,
       ``hready``
     - 3.0
     -
     - address and data phases valid 3.0 ns after the edge
   * - AHB-Lite slave
     - ``hrdata``, ``hreadyout``, ``hresp``
     -
     - 3.0
     - 3.0 ns from the pins to the bus's capturing registers, multiplexer
       included
   * - interrupt
     - ``irq``
     -
     - 3.0
     - a register or synchronous logic that samples the level
   * - reset
     - ``rst_n``
     - 3.0
     -
     - a synchronous release 3.0 ns after the edge
   * - scan
     - ``scan_in``, ``scan_out``
     - 3.0 (10.0 in shift)
     - 3.0 (10.0 in shift)
     - the tester's timing of *Scan port map* in shift, and the same
       3.0 ns as the AHB-Lite port at speed
   * - test control
     - ``scan_en``, ``test_mode``
     - none
     -
     - held at 0 in functional and BIST operation, and changed only with
       ``clk`` stopped

In scan shift every other input and output carries 10 ns against the
40 ns period.

Placement and routing over the block
------------------------------------

The block uses every routing layer of the kit. Its signals are routed on
Metal1 to Metal5, the lanes' and the spine's grid uses TopMetal1, and the
top's supply stripes cover the whole block on TopMetal2. Treat the outline
as a routing blockage on every layer, and route no chip signal over the
block.

The block's rows end inside its outline, as the layout table gives, so no
halo is needed for the block's own cells. Leave room outside the north and
south edges for the wires that reach the signal pins, and keep the chip's
shapes at the kit's spacing from the block's edge shapes, because the
block's DRC was run on the block alone.

Spare cells
-----------

The block holds spare cells for metal-only ECOs, as groups of inverters,
NAND2, NOR2, 2-input muxes and plain flip-flops spread over the rows
(*Floorplan*, section *Spare cells*). Their instance names are
``spare_<kind>_<n>``, such as ``spare_nand2_7`` or ``spare_flop_31``, and
those of a lane stand below its instance (``u_lane2.spare_mux2_4``). Every
input is tied low through a tie cell ``spare_tie_<n>`` on the net
``spare_low_<n>``, and every output is open. To use a spare, take its
inputs off the tie net and connect them and its output in metal. The
flip-flops are in no scan chain. The finish stage of each level lists its
spares with master and place in ``build/trace_compressor/reports/spares.rpt``
and ``build/trace_lane/reports/spares.rpt``.

Release 1.3 is a new layout of both levels, and its spare-cell counts are
given in the release notes. The counts below are those of the layout of
releases 1.1 and 1.2, which holds 240 spares at the top and 160 in each
lane.

Release 1.2 takes 21 of the top's spares for the drop interrupt, so 219
are left at the top and all 160 in each lane. The table gives what is left
by kind. In a build of release 1.2,
``build/trace_compressor_eco/reports/eco_used.txt`` names the spares taken,
and the release notes give them by group.

.. list-table::
   :header-rows: 1

   * - kind
     - top, release 1.1
     - taken by release 1.2
     - top, left
     - each lane, left
   * - ``sg13g2_inv_1``
     - 60
     - 2
     - 58
     - 40
   * - ``sg13g2_nand2_1``
     - 60
     - 10
     - 50
     - 40
   * - ``sg13g2_nor2_1``
     - 60
     - 6
     - 54
     - 40
   * - ``sg13g2_mux2_1``
     - 30
     - 1
     - 29
     - 20
   * - ``sg13g2_dfrbpq_1``
     - 30
     - 2
     - 28
     - 20

In release 1.2 two spare flip-flops hold ``IRQ_STATUS[2]`` and
``IRQ_ENABLE[2]`` (``spare_flop_10`` and ``spare_flop_3``). They are no
scan cells, so they stay outside the chains, and the top's chains keep the
2,533 flip-flops of release 1.1. In release 1.3 both bits are ordinary
flip-flops of the RTL, which become scan flip-flops in the top's chains,
and the drop interrupt takes no spare cell.

Power
-----

The layout table gives the power of one lane and of the whole block, four
lanes included. Both are the sign-off's estimates at the typical corner
(1.20 V, 25 C), in functional mode, with the switching activity of the
testbench's sustained workload, which traces all four cores aimed at the
specification's 60% of the address and value fields coded as hits. They
leave out glitches. Scan shift and the BIST march were not estimated. The figures are at 133 MHz. The 150 MHz
grade's power comes from its own sign-off runs, which take the workload at
6.666 ns: 25.58 mW a lane and 137.56 mW for the whole block, four lanes
included, in the run of release 1.3 at commit 004e727.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - how you enter it
   * - ``func``
     - 150 MHz or 133 MHz, by grade
     - 0
     - 0
     - release ``rst_n`` and enable the lanes through ``CTRL`` over
       AHB-Lite (*Trace compressor interface*, section *Registers*)
   * - ``bist``
     - 150 MHz or 133 MHz, by grade
     - 0
     - 0
     - from ``func``, with the lanes disabled and idle, write
       ``BIST_CTRL`` over AHB-Lite (*Memory BIST port map*, section
       *Running the test*)
   * - ``shift``
     - 25 MHz or slower
     - 1
     - 1
     - with ``clk`` stopped and ``rst_n`` at 1, set ``test_mode`` and
       ``scan_en`` (*Scan port map*, section *Shift procedure*)

The chip's test controller starts the memory test as an AHB-Lite master, or
through the processor, since the block has no other start input. It
drives ``scan_en``, ``test_mode``, ``scan_in`` and ``clk`` for scan, and
must hold ``scan_en`` and ``test_mode`` at 0 at all other times. After
scan, reset the block before functional use.

Interrupts
----------

``irq`` is a level, 1 while a bit of ``IRQ_STATUS`` is 1 and the same bit
of ``IRQ_ENABLE`` is set (*Trace compressor interface*, section
*Interrupts*). Connect it to a level-sensitive input of the chip's
interrupt controller.

.. list-table::
   :header-rows: 1

   * - bit
     - source
     - how you clear it
   * - 0
     - the fill level is at or above a non-zero ``THRESHOLD``
     - it falls once the fill level is below ``THRESHOLD``, so read the
       buffer and advance ``RD_PTR``, or raise ``THRESHOLD``
   * - 1
     - BIST is done
     - write ``IRQ_STATUS`` with bit 1 at 1
   * - 2
     - a lane dropped a record, or the flush discarded an output (from
       release 1.2)
     - write ``IRQ_STATUS`` with bit 2 at 1

A write to ``IRQ_ENABLE`` sets all three enables at once, so write the bits
of every source that you use. A write to ``IRQ_STATUS`` clears exactly the
bits that it carries at 1, so clear one source by writing its bit alone.

Releases 1.0 and 1.1 have no drop interrupt and read bit 2 of both
registers as 0. To find out whether a block has it, write ``IRQ_ENABLE``
with bit 2 at 1 and read it back.

To handle the drop interrupt, follow these steps:

1. Write ``IRQ_ENABLE`` with bit 2 at 1, together with the other sources
   that you use.
2. When ``irq`` is raised, read ``IRQ_STATUS``. Bit 2 at 1 means that a
   lane has lost at least one record, or that the flush has discarded an
   output, since you last cleared it.
3. Save the buffer. Read the words from ``RD_PTR`` up to ``WR_PTR`` and, in
   queue mode, write ``RD_PTR`` past them, so that the packer and the lanes
   can go on.
4. Write ``IRQ_STATUS`` with bit 2 at 1 (0x0000_0004) to clear the bit.
5. Read ``DROP0`` to ``DROP3``, and clear each one by writing it.

Clear the status bit before you read the counters, not after. Every drop
that reaches a counter before the clear is then in the counters that you
read next, and every drop after it sets the bit again and keeps ``irq``
raised, so the next pass reports it. A drop at the very edge of the
clearing write keeps the bit set, since the event wins over the clear. If
you cleared the bit after reading the counters, a drop that reached a
counter between the read and the clear would be counted in ``DROPn`` with
the bit at 0, and nothing would report it until the next drop. A drop just
after the clear can also be in this pass's counter reads, so a later pass
may find every counter at 0, which is harmless.

A drop that reaches a counter between your read of it and your write to it
is cleared unread. It still sets bit 2 again, so you learn of the loss but
not its count. Because the counters wrap, you can instead leave them
running and take the difference from your previous read modulo 2^32, which
loses no count.

The flush counts each output that it discards, so it sets bit 2 as well.
Clear ``IRQ_ENABLE[2]`` before a flush that you expect, such as the one
ahead of a BIST start, and clear ``IRQ_STATUS[2]`` and the counters after
it.

What is not signed off
----------------------

The block's sign-off covers the block alone, at the slow, typical and fast
corners, with its port budgets standing in for the chip. The following
are left to the chip or were not checked:

- Timing of the paths between the chip and the block, beyond the budgets
  above.
- Capture in scan mode. No test patterns have been generated, and the
  scan shift was simulated without cell delays.
- DRC across the block's edge and inside the kit's SRAMs, which the
  block's checks take as black boxes.
- Power in scan shift and during the BIST march, and dynamic IR drop.
- The block's timing views against flat timing or the sign-off's own
  extraction. The checks of ``make handoff`` cover their pins, arcs and
  corners, not their delays.
- The open items of the release, listed in the release notes.
