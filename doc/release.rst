Releases
========

Release 1.3
-----------

Release 1.3 folds release 1.2's drop interrupt into the RTL and adds a
150 MHz speed grade. One layout of each level serves both grades. It is
signed off at 6.666 ns by ``signoff/trace_lane_150.toml`` and
``signoff/trace_compressor_150.toml``, and at 7.518 ns by the
specification's ``signoff/trace_lane.toml`` and
``signoff/trace_compressor.toml``. The outline, the pins' names, layers
and positions, the port budgets in nanoseconds, and the Liberty views are
the same for both grades. The 150 MHz grade adds its own constraints
(``func_150.sdc`` and ``bist_150.sdc`` at each level) and the lane's
budgets at 150 MHz (*Port budgets*, section *Lane budgets at 150 MHz*).

``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` behave as in release 1.2. They are
ordinary flip-flops of the AHB-Lite slave now, and scan swaps them into the
top's chains like every other register, so release 1.2's test loss is
closed. Release 1.2 stays buildable from commit 9418b18, where ``make
signoff`` still makes the metal-only ECO.

Release 1.3 is commit 004e727. One run of ``make signoff`` from a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS for all four
configurations and passed every own script, in 117 minutes. The figures
below come from the whole runs of the four configurations made with
``--record`` at commit 7427276 in a working checkout, which wrote the
committed ``runs/signoff.csv``, and the release run's record check found
them again.

What changed for 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's databases were timed at 6.666 ns first, and the failing paths
were sorted by class into the plan P1 to P8 (run record *Release 1.3*).
Every change names its row. The trace path keeps every cycle: the
testbench's latency of 12, throughput of 2.000 with none dropped, and the
marker figures of 13, 12 and 38 cycles are unchanged at both grades.

* P1, P3: the lane's budgets at 150 MHz give reset release 4.6 ns and the
  status outputs 3.0 ns, where flat timing showed that the top used less.
* P5: the buffer's read word is selected by a one-hot register that is 0
  outside a buffer read's data phase, and ``hrdata`` ORs it with the
  register read without a select. ``hrdata`` is the same in every cycle.
* P4: the partial word's mask is decoded a cycle ahead from the next ring
  end into one register for each pair of buffer SRAMs. It always equals the
  old decode.
* Each buffer SRAM's output register is placed at its data pin.
* The top's repairs keep slews under 0.6 ns, and repeat after the slew
  repair and after the antenna diodes.
* A timing ECO stage at each level (``flow/trace_lane/eco.tcl``,
  ``flow/trace_compressor/eco.tcl``) repairs the routed database before
  the final stage. The lane's resized 2 cells, the top's 102.
* Every signal pin of the top is placed from release 1.2's abstract, and a
  halo over the lanes' north edge gives the TopMetal1 stripes there their
  vias to TopMetal2.

The new layout holds 272 spare cells at the top in 34 groups (release 1.2's
layout held 240, of which its ECO took 21) and 160 in each lane, and
release 1.3 takes none of them. The top's scan chains hold 2,670
flip-flops, 8 chains of at most 334.

.. list-table:: Path classes at 6.666 ns, worst setup slack in ns (failing endpoints), slow corner, ``func``, sign-off's extraction
   :header-rows: 1

   * - row
     - class
     - release 1.2
     - release 1.3
   * - P1
     - lane reset recovery
     - -0.249 (208), flat +0.367
     - +0.079 (0), flat +0.372
   * - P2
     - lane input counters
     - -0.141 (23), flat (92)
     - +0.079 (0)
   * - P3
     - lane outputs
     - -0.098 (4)
     - +0.257 (0)
   * - P4
     - packer ring and the buffer SRAMs' inputs
     - -0.587 (353)
     - +0.215 (0)
   * - P5
     - AHB-Lite read data to ``hrdata``
     - -0.403 (18), flat -0.632 (32)
     - +0.133 (0), flat +0.089
   * - P6
     - buffer BIST comparison
     - -0.380 (13)
     - passes, in the class of other paths (worst +0.268)
   * - P7
     - record buses, flat
     - -0.121 (3)
     - +0.253 (0)
   * - P8
     - lane view's minimum period at the top
     - -0.086
     - passes

Release 1.2's figures come from ``signoff run --only timing`` on its
databases under the 150 MHz limits, and the class script on that
extraction. Release 1.3's come from ``make path-classes`` after the
150 MHz runs. Hold passed at every corner before and after.

.. list-table:: Layout before and after, at 150 MHz
   :header-rows: 1

   * - figure
     - lane, release 1.2
     - lane, release 1.3
     - top, release 1.2
     - top, release 1.3
   * - repair buffers after placement
     - 3,478
     - 3,563
     - 5,844
     - 8,198
   * - repair buffers in the final database
     - 3,670
     - 3,951
     - 5,853
     - 9,337
   * - clock insertion delay, slow corner
     - 1.408 ns
     - 1.430 ns
     - 2.079 ns
     - 2.016 ns
   * - clock skew
     - 0.200 ns
     - 0.147 ns
     - 0.150 ns
     - 0.179 ns
   * - utilization, placed with repair buffers
     - 56.0%
     - 56.4%
     - 46.6%
     - 51.7%
   * - power, typical corner, workload at 150 MHz
     - 25.761 mW
     - 25.577 mW
     - 32.08 mW of the top's own logic
     - 35.25 mW of the top's own logic, 137.56 mW with the lanes

Repair buffers are the cells that the repairs name (``rebuffer``,
``fanout``, ``hold``, ``load_slew``, ``max_cap``, ``max_length``), counted
in each DEF. Clock figures are the sign-off's clocks check at 6.666 ns.
Utilization is the targets check's. Release 1.2's power at 150 MHz comes
from ``signoff run --only power`` on its databases with the 150 MHz design
files. That run counted only the top's own logic, since the lanes' runs
were partial, so the top's own power of release 1.3 is its whole power less
four times the lane's.

Release 1.2
-----------

Release 1.2 is commit 9418b18. The commands of this section are those of
that commit; main has folded the change into its RTL.

Release 1.2 adds a drop interrupt at the top, so that software learns of a
lost record without polling the ``DROP`` registers. ``IRQ_STATUS[2]`` is
set at the edge at which a lane's drop or a flush discard adds to its
``DROPn`` counter, and ``IRQ_ENABLE[2]`` lets it raise ``irq``. Every other
bit, register and port stays as in release 1.1, and releases 1.0 and 1.1
read both new bits as 0.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - access
     - behaviour
   * - ``IRQ_STATUS`` (0x201C)
     - [2] drop
     - read, write 1 to clear
     - set by each drop or flush discard that adds to a ``DROPn`` counter,
       and kept set when that event meets the clearing write at one edge
   * - ``IRQ_ENABLE`` (0x2018)
     - [2] drop
     - read, write
     - enables ``IRQ_STATUS[2]`` into ``irq``

The specification (section Interrupts) and the interface (section
Interrupts) give the behaviour, and the integration guide (section
Interrupts) gives the software sequence.

The change is a metal-only ECO of release 1.1's routed top, made on the
top's spare cells. Such an ECO adds, removes, moves and resizes no cell,
and may change only the metal and via layers of release 1.1's GDS. The
lane is untouched, so its layout, netlist and views are those of release
1.1. The RTL and scripts of release 1.1 stay as they are, and ``make``
still rebuilds release 1.1. The ECO's changes to the RTL and the testbench
are patches that ``make`` applies to a copy under ``build/``.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

``make top-eco`` runs ``flow/trace_compressor/eco.tcl`` on release 1.1's
routed top, ``build/trace_compressor/6_final.odb``, which ``make`` rebuilds
from the frozen sources, and writes ``build/trace_compressor_eco``. The
steps shared with a later lane ECO are in ``flow/common/eco.tcl``.

#. The patch reads nets that release 1.1 already has, found by query from
   the registers of the AHB-Lite slave: the ``IRQ_ENABLE`` and
   ``IRQ_STATUS`` write decodes, the read selects of those two registers
   (which are low during a buffer read), buffered ``hwdata[2]``, the
   ``drop_seen`` and ``discard`` registers of each lane, and the nets that
   release 1.1's logic drives into ``irq`` and ``hrdata[2]``.
#. Each new flip-flop takes the leaf of the top's register tree nearest
   the interrupt registers that reaches ``clk`` through buffers alone,
   feeds no lane, has at most seven sinks, and whose sinks arrive inside
   the port registers' window at both corners. The spare flip-flop nearest
   that leaf is taken, and its reset comes from the nearest reset buffer
   with at most seven loads.
#. Each of the 19 gates goes to a named spare group beside its inputs. A
   spare is passed over when one of its inputs, or an input at the common
   edge of a tied spare beside it, has no Metal2 track above it free of
   other nets' wires.
#. ``irq`` and ``hrdata[2]`` get their new terms as ORs behind release
   1.1's drivers and ahead of the port buffers.
#. The touched nets are routed globally and in detail with every other net
   held as special wiring, and the router cures antennas with metal alone.
#. A connection check compares every cell and pin with the start and
   accepts only the spares of the patch and the two loads that it moves
   (``make eco-spares-bad`` shows it refusing a pin moved beyond them).
#. The database, netlists, constraints, SPEF and, with the lane's GDS, the
   top GDS are written as for release 1.1.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - spares taken
     - for
   * - 0
     - 1,417, 106
     - ``spare_inv_0``, ``spare_nand2_0``
     - ``irq``'s OR, beside its port buffer
   * - 2
     - 1,417, 480
     - ``spare_nand2_4``
     - status and enable for ``irq``
   * - 3
     - 1,417, 677
     - ``spare_mux2_3``, ``spare_flop_3``
     - ``IRQ_ENABLE[2]`` and its write
   * - 8
     - 844, 862
     - ``spare_nor2_17``, ``spare_nand2_17``
     - events of lanes 1 and 2
   * - 9
     - 1,033, 862
     - ``spare_nor2_18``, ``spare_nor2_19``, ``spare_nand2_18``,
       ``spare_nand2_19``, ``spare_inv_19``
     - lane 2's event, the read of both bits and ``hrdata[2]``'s OR
   * - 10
     - 1,223, 869
     - ``spare_nor2_20``, ``spare_nand2_20``, ``spare_nand2_21``,
       ``spare_flop_10``
     - ``IRQ_STATUS[2]`` and its set and clear
   * - 20
     - 1,036, 1,058
     - ``spare_nor2_40``, ``spare_nor2_41``, ``spare_nand2_40``
     - events of lanes 0 and 3
   * - 21
     - 1,222, 1,055
     - ``spare_nand2_42``, ``spare_nand2_43``
     - the clear decode and the read of ``IRQ_ENABLE[2]``

21 of the top's 240 spares are taken, and 219 are left (58 inverters, 50
NAND2, 54 NOR2, 29 muxes and 28 flip-flops). Each lane keeps all 160.
The reachability rule passed over ``spare_nand2_5`` in group 2, and the
trials (run record *Release 1.2*, section ECO of the drop interrupt) found
``spare_nand2_6``, ``spare_nand2_7`` and ``spare_nand2_22`` unreachable as
well. No spare was
needed for timing, hold included.

Rerouted nets and masks
~~~~~~~~~~~~~~~~~~~~~~~

The router routed 52 nets and no other: the 21 new nets of the patch and
31 nets of release 1.1 whose pins changed. These are the four decode and
select nets, buffered ``hwdata[2]``, the eight ``drop_seen`` and
``discard`` register nets, the two nets behind ``irq`` and ``hrdata[2]``,
the two clock leaves and two reset nets that gained a sink, and the 12 tie
nets that lost inputs. A comparison of both DEFs found every other net's
wiring unchanged. ``build/trace_compressor_eco/reports/eco_nets.txt`` lists
them, and ``make images-eco`` draws them.

.. image:: images/trace_compressor_eco_nets.png
   :width: 600
   :alt: The nets that the ECO routed, over the lanes and the SRAM band, with the spares it took in red

``make masks`` compared release 1.1's top GDS with the ECO's, layer by
layer, and found differences on Metal1 to Metal5 and Via1 to Via4 only.
TopMetal1, TopMetal2, their vias and every base layer are the same. Those
nine layers are the masks that release 1.2 changes.

Test
~~~~

The two new flip-flops are spare cells without scan, so they are outside
the chains. The top's chains keep release 1.1's 2,533 flip-flops, and the
two registers (2 of 2,535 at the top) and the 19 gates in front of them are
tested only by functional patterns. This is a loss of scan test.

Sign-off
~~~~~~~~

One run of ``make signoff`` from a clean checkout of commit 9418b18, with
an empty build folder, gave SIGNOFF PASS for ``trace_lane``, for release
1.1's ``trace_compressor`` and for the ECO's top, and every own script
passed (run record *Release 1.2*, section Whole run at 9418b18). The ECO's
configuration, ``signoff/trace_compressor_eco.toml``, includes the locked
top limits unchanged and reads the lane's views of release 1.1. Its
``[frozen]`` table holds the base layers, placement, ports, pins, pin
order, outline and clock tree of release 1.1's routed top, with the two new
flip-flops excepted as new sinks of the tree, and its goals give 0 cells
added, removed, moved and resized and all 19 drop-interrupt cases passed.
Equivalence compares the ECO's netlist with the synthesis of the patched
RTL, and mutants, coverage and gate-level simulation run on the patched
RTL and the ECO's netlist.

.. list-table:: Slack in ns, worst over all paths, before and after
   :header-rows: 1

   * - timing
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - release 1.1's top (sign-off)
     - ``func``, ``bist``
     - +0.290
     - +0.286
     - +2.611
     - +0.088
   * - ECO's top (sign-off)
     - ``func``, ``bist``
     - +0.265
     - +0.286
     - +2.609
     - +0.088
   * - release 1.1's top (sign-off)
     - ``shift``
     - +25.971
     - +0.286
     - +28.262
     - +0.088
   * - ECO's top (sign-off)
     - ``shift``
     - +25.931
     - +0.286
     - +28.224
     - +0.088
   * - flat with release 1.1's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.267
     - +0.263
     - +2.663
     - +0.088
   * - flat with the ECO's top (sign-off's extraction)
     - ``func``, ``bist``
     - +0.220
     - +0.263
     - +2.662
     - +0.088
   * - flat with release 1.1's top (sign-off's extraction)
     - ``shift``
     - +25.749
     - +0.263
     - +28.198
     - +0.088
   * - flat with the ECO's top (sign-off's extraction)
     - ``shift``
     - +25.702
     - +0.263
     - +28.158
     - +0.088

At ``hrdata[2]`` the setup slack at the slow corner fell from +0.743 ns to
+0.449 ns in the ECO's own run, and at ``irq`` from +2.398 ns to +1.170
ns. Flat timing's worst path is now ``hrdata[2]`` at +0.220 ns.

The new flip-flops take leaves of 7 sinks each. After routing their clocks
arrive at 2.086 ns (``spare_flop_10``, ``IRQ_STATUS[2]``) and 2.113 ns
(``spare_flop_3``, ``IRQ_ENABLE[2]``) at the slow corner and 0.808 and
0.817 ns at the fast one, inside the port registers' window of 1.963 to
2.132 ns and 0.760 to 0.825 ns, within 3 ps of their leaves' other sinks,
with clock slews of 0.128 and 0.143 ns. Hold at their inputs is +0.389 and
+0.271 ns on the flow's extraction.

The ECO's top draws 119.83 mW at the typical corner on the workload with
the four lanes (release 1.1: 119.79 mW), an estimate, and its static drop
is 0.190% of VDD and 0.124% of VSS as in release 1.1. DRC finds no marker,
LVS is clean and the router left no violation. ``make handoff`` writes the
ECO's GDS, netlists, SPEF, constraints, abstract and Liberty at the three
corners into ``build/handoff_eco``, and its abstract equals release 1.1's
byte for byte.

``IRQ_STATUS[2]`` is set at the edge that adds the event to ``DROPn``, one
cycle after the edge that registers ``drop_strobe`` in the AHB-Lite slave,
so that a ``DROPn`` read after the interrupt already holds the event.

What was not run: ``make antenna-strict`` on the ECO's GDS (the sign-off's
antenna check passed on its routed wires), and ``make mutant-proofs``,
which fails on the lane's ``hash_bits`` mutant as in release 1.1.

Release 1.1
-----------

Release 1.1 of the trace compressor is commit 138776a. It keeps the RTL
and the testbench of release 1.0 and takes the top's die from 5,727,469 um2
to 5,383,742 um2 (2,936.64 x 1,833.30 um, 1.60:1), under the release's
target of 5,400,000 um2. ``make signoff`` from a clean checkout of that
commit gives SIGNOFF PASS for ``trace_lane`` and ``trace_compressor`` with
the locked limits and the locked testbench, and every one of the project's
own scripts passes (run record *Release 1.1*).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - spine of 159.84 um, three-row strips between the lanes and the band,
       west and east margins of 5.28 um, placement density 0.5, Metal3
       reserve 0.15 at the top
     - ``flow/trace_compressor/``, floorplan document
   * - setup repaired after routing with a margin at both levels, and the
       smallest buffer and inverter kept out of the top's repairs
     - ``flow/``
   * - spare cells at both levels (160 a lane, 240 at the top), with a
       check in every later stage
     - ``flow/common/spares.tcl``, integration guide
   * - decap cells filled before detailed routing at both levels
     - ``flow/common/platform.tcl``
   * - the top's abstract and timing views at three corners in the
       hand-off, and checks of both levels' views
     - ``flow/handoff/``, integration guide
   * - flat timing set beside each level's own final report
     - ``verify/flat.mk``
   * - the targets check holds the top die to 5,400,000 um2 and reports the
       top's utilization
     - ``verify/targets/``
   * - proofs of the two surviving mutants, and a lane-level witness
     - ``verify/mutants/``, verification document
   * - the top's planned cell count corrected to the measured 18,177
     - floorplan document, section Cell counts
   * - lone markers stamped by the reference model with the cycle after
       their slot, as the RTL stamps them, and their time field checked
     - ``model/``, ``tests/cases/``
   * - blocked strips from one ported die edge to the other measured across
       their width by the targets check
     - ``verify/targets/``
   * - a bench at the top's ports that kills the ``gap_fits`` mutant
     - ``verify/mutants/``
   * - the strict antenna check, run on its own
     - ``verify/antenna/``, sign-off document

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit, make ``build/`` a link to an empty folder
outside the checkout, and run ``make signoff SIGNOFF_CORES=8``, then
``make handoff`` and ``make handoff-docs``. The release run took 69 minutes
on 8 cores beside other runs, most of it in the top's DRC, and ``make
handoff`` wrote every view in 35 seconds.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - worst setup slack, slow corner (sign-off)
     - +0.603 ns
     - +0.290 ns
   * - worst hold slack, fast corner (sign-off)
     - +0.095 ns
     - +0.088 ns
   * - flat timing on the sign-off's extraction, setup and hold
     - +0.267 ns and +0.088 ns, both levels together
     -
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, VDD and VSS
     - 0.043% and 0.046%
     - 0.190% and 0.124%
   * - die
     - 1,344.96 x 710.64 um
     - 2,936.64 x 1,833.30 um, 1.60:1
   * - utilization, placed
     - 56.0%
     - 46.6% of the rows open to the top's cells
   * - spare cells
     - 160
     - 240
   * - power, typical corner, bench workload (estimate)
     - 22.84 mW
     - 119.79 mW with the four lanes

Open items
~~~~~~~~~~

Nothing is listed in ``signoff/pending``. The open items of release 1.0
stay as listed there, except that the lane's setup slack is now +0.603 ns
and the top's cell plan is corrected, and these are added:

- The two mutants are not proven. The top's ``gap_fits`` mutant is not
  equivalent at the top's ports, so the locked testbench misses a real
  fault. A bench that drives only the top's ports reads a different lane 1
  restart time and ``WR_PTR`` from it (``make mutant-witness-top`` at commit
  a957b24), and a lane-level bench (``make mutant-witness``) kills it too.
  The lane's ``hash_bits`` mutant gets no answer from the equivalence
  checker within 900 s. A second attempt after the release, with the
  argument stated as a relation for the checker to prove (commit da94aac),
  also ends without an answer.
- The decap cells' M1.b fault, which the route scripts had named, was not
  reproduced: decap filled after routing also gave 0 markers.
- The top's static drop is 0.190% of VDD, up from 0.058%, at the port rows
  near the north edge.
- The interface document of this release says that a marker discarded by
  the flush adds nothing to its ``DROPn`` and that the counters stop at
  0xFFFF_FFFF. The RTL, as the specification gives it, counts every
  discarded output, marker or data record, and the counters wrap. The
  interface is corrected after the release (commit 89d32d1), and the RTL
  is unchanged.

Release 1.0
-----------

Release 1.0 of the trace compressor is commit 40cde0c. It is the
signed-off design: ``make signoff`` from a clean checkout of that commit
gives SIGNOFF PASS for ``trace_lane`` and for ``trace_compressor``, with the
die-area goals of the outline, and every one of the project's own sign-off
scripts passes.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of the lane and the top
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - constraints of every mode at both levels
     - ``constraints/``
   * - synthesis, layout and view scripts
     - ``tools/``, ``flow/``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - the project's own sign-off scripts
     - ``verify/``
   * - specification, interface, floorplan, budgets, integration guide,
       scan and BIST port maps, design review
     - ``doc/``
   * - run records
     - ``runs/``

No layout, netlist or other generated view is committed. ``make handoff``
writes the views listed in the integration guide (section Hand-off views)
into ``build/handoff/``.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit, make ``build/`` a link to an empty folder
outside the checkout, and run:

.. code-block:: sh

   make signoff SIGNOFF_CORES=8
   make handoff
   make handoff-docs

``make signoff`` builds both levels from the RTL to GDS, runs the whole
sign-off of the lane and then the top, and then the project's own scripts.
On 8 cores it took 61 minutes in the release run, most of it in the
sign-off's DRC, mutant and gate-level runs. ``make handoff`` then took
15 seconds. ``make handoff-docs`` writes the scan port map, the slack at
the port budgets and the layout figures of the integration guide from the
routed levels, which lets you confirm that the committed documents match
your build.

Figures
~~~~~~~

The README's table of targets gives every figure of the release run with
its source. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - worst setup slack, slow corner (sign-off)
     - +0.030 ns
     - +0.116 ns
   * - worst hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.071 ns
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, VDD and VSS
     - 0.055% and 0.053%
     - 0.055% and 0.058%
   * - die
     - 1,344.96 x 710.64 um
     - 3,036.48 x 1,886.22 um, 1.61:1
   * - power, typical corner, bench workload (estimate)
     - 22.91 mW
     - 119.74 mW with the four lanes

Open items
~~~~~~~~~~

Nothing is listed in ``signoff/pending``. These items stay open, each with
its figure and reason:

- Two mutants are uncaught, the top's ``gap_fits`` stuck at 1 in
  ``record_fits`` and the lane's ``hash_bits`` without reset. Both are
  argued equivalent at the ports and not proven so.
- A record behind a marker of its own lane takes up to 13 cycles behind a
  restart and 38 behind a long marker for drops. The specification counts
  these markers as contention, and the target of 12 cycles holds without
  contention.
- The lane's worst sign-off setup slack is +0.030 ns, on the reset's
  recovery against the 5.0 ns budget of ``rst_n``.
- Each level's SPEF is a single extraction, since the kit's extraction
  rules hold one model.
- The reference model stamps a lone marker one cycle before the RTL, with
  the same decoded record times. Release 1.1 stamps it with the cycle after
  its slot as the RTL does (commit b13446e), and its ``make model`` checks
  the marker's time field.
- The target check would misread a blocked strip that runs from one ported
  die edge to the other. The released floorplan has none. Release 1.1
  measures such a strip across its width (commit cb17937), and ``make
  targets-bad`` passes one (``targets-good-through``) and fails one 60 um
  wide (``targets-bad-column``).
- The sign-off listed its lock check as not applicable in the release run,
  so the testbench and limits were not compared with the locked copy.
- The top's logic is 18,177 cells, above the planned 12,000 and within the
  24,000 ceiling.
