Sign-off
========

The design is signed off at two levels and at two speed grades, 150 MHz
(6.666 ns) and 133 MHz (7.518 ns), on one layout of each level. The
installed ``signoff`` command judges each level at each grade against a
configuration of its own in ``signoff/``. The project's own scripts then
cover what the command does not measure: scan shift, the state after
reset, timing across both levels at both periods, the memory BIST on the
routed netlists at both periods, the floorplan targets, the top's outline
and pins against release 1.2's, proofs of the mutants that the mutant check
leaves alive, and the antenna rules under a stricter reading of diodes. The
design is signed off when one run of ``make signoff`` gives SIGNOFF PASS for
all four configurations and every own script that it runs passes.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - configuration
     - level
     - ``func`` and ``bist`` constraints
     - limits
   * - ``trace_lane_150``
     - ``trace_lane``
     - ``func_150.sdc`` and ``bist_150.sdc``, 6.666 ns
     - ``trace_lane_150.limits.toml``
   * - ``trace_lane``
     - ``trace_lane``
     - ``func.sdc`` and ``bist.sdc``, 7.518 ns
     - ``trace_lane.limits.toml``
   * - ``trace_compressor_150``
     - ``trace_compressor``
     - ``func_150.sdc`` and ``bist_150.sdc``, 6.666 ns
     - ``trace_compressor_150.limits.toml``
   * - ``trace_compressor``
     - ``trace_compressor``
     - ``func.sdc`` and ``bist.sdc``, 7.518 ns
     - ``trace_compressor.limits.toml``

``signoff/`` also holds ``trace_compressor_16k.limits.toml``, the locked
limits of a 16 KB derivative with four 512x64 buffer SRAMs at 133 MHz. No
configuration of this repository reads it; it is kept because the lock
check compares every locked file.

Each configuration is ``signoff/NAME.toml``, and the two of a level judge
the same synthesized netlist, final DEF and GDS in ``build/trace_lane`` or
``build/trace_compressor``. The constraints are those of the level in
``constraints/``, and ``shift`` reads ``shift.sdc`` at 25 MHz in both
grades. The 150 MHz limits are the 133 MHz ones with ``func`` and ``bist``
at 6.666 ns and the same uncertainty. Their design files,
``designs/trace_lane_150.json`` and ``designs/trace_compressor_150.json``,
set the clock to 6.666 ns, so the testbench, the power and the IR drop run
at 150 MHz in those configurations. The lane's port budgets differ between
the grades and the top's do not. The budgets document derives both.

The top's run needs a passing run of the lane on the same GDS and RTL.
``trace_compressor_150.toml`` reads the lane's result from
``build/signoff/trace_lane_150/report.json``, so that the 150 MHz top
cannot pass on the lane's 133 MHz run. ``make signoff`` therefore runs the
configurations in the order ``trace_lane_150``, ``trace_lane``,
``trace_compressor_150``, ``trace_compressor``. Each run writes its reports
into ``build/signoff/NAME``.

Running
-------

``make signoff`` builds both levels from the RTL to GDS, through the timing
ECO stages, and writes the lane's abstract and timing views. It then runs
the command on each configuration in the order above, on ``SIGNOFF_CORES``
cores (8 unless you set it), and last ``make signoff-scripts``. A
configuration that fails does not stop the ones after it. The run ends with
one line that says whether every configuration and every own script
passed.

The ``record`` check compares each configuration's figures with
``runs/signoff.csv``. After a change that moves them, run
``make signoff SIGNOFF_FLAGS=--record`` and commit the file, because CI
cannot record.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff``
     - the whole sign-off, as above
   * - ``signoff run signoff/trace_lane_150.toml -j 8``
     - one configuration's whole run, here the lane's at 150 MHz, with its
       reports in ``build/signoff/trace_lane_150``. A top's run needs its
       lane's run first.
   * - ``make signoff-scripts``
     - the own scripts of ``make signoff`` on the routed levels in
       ``build/``, run with ``-k``, ending with one line that says whether
       all passed
   * - ``make path-classes``
     - the failing paths at 150 MHz by class, after the 150 MHz runs
       (section *Path classes*)
   * - ``make handoff``
     - the hand-off views of both grades, with the top's abstract held to
       release 1.2's pins (section *Hand-off*)
   * - ``make mutant-proofs mutant-proofs-bad mutant-proof-hash-bad``
     - the mutant proofs, which read only the RTL
   * - ``make antenna-strict antenna-strict-bad``
     - the strict antenna check on the top's GDS with the four lanes
   * - ``make masks-bad-small``
     - the mask comparison's small cases (section *Mask comparison*)

The record of the release run gives the time of each configuration's whole
run and of the own scripts. ``make mutant-proofs`` took 26 minutes at
commit a17354a, since both proofs run close to their 900 s limit
(verification document, section Mutants). ``make antenna-strict`` took 36
minutes on release 1.1's top at commit 138776a (run record *Strict antenna
check of release 1.1*). Both run on their own, outside ``make signoff``.
The scripts write their results under ``build/verify/``,
and ``top-pins`` into ``build/top_pins/``.

Timing ECO stages
-----------------

Each level has a scripted timing ECO stage between routing and its final
database. ``make lane-eco`` runs ``flow/trace_lane/eco.tcl``,
``make top-eco`` runs ``flow/trace_compressor/eco.tcl`` on the routed
lane's views, and ``make eco`` runs both. The common steps are in
``flow/common/eco.tcl``, beside the metal-only steps of release 1.2.

The stage extracts the routed wires and times them at the slow and the fast
corner, with the capacitance scaled by 1.12 and 0.88 as the sign-off scales
its extraction. It repairs setup and hold only where they fail, with the
clock tree as it is, legalizes the new and resized cells with every other
cell locked, and routes the changed nets again. When nothing fails, the
routed database passes on unchanged. The lane repairs setup below 0 ns and
the top below 0.3 ns, because the sign-off's slow corner read the packer's
mask path to the west SRAMs 0.27 ns worse than the stage's extraction.
Both repair hold below 0.03 ns. The stage stops with an error when a repair
leaves either side worse than before, and when the outline or a pin has
moved. It writes the figures before and after, and the cells that it
changed, to ``reports/eco.rpt`` in the level's build folder. The final
stage reads ``5_eco.odb``, so every configuration judges the layout after
the ECO.

Own scripts
-----------

``make signoff-scripts`` runs every target of this table but
``mutant-proofs`` and ``antenna-strict``. Scan shift, the reset checks and
the targets do not depend on the period, so they run once. Flat timing and
the gate-level BIST run at both periods.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - passes when
   * - ``scan-shift``
     - traces every chain of the routed netlists from ``scan_in`` to
       ``scan_out`` and shifts a random pattern through all of them at once
       with the cells' models, the lane alone and the top with four lanes
     - 8 chains at each level, none over 500 flip-flops, every flip-flop on
       a chain, and every bit out equal to the bit in, delayed by the
       traced length
   * - ``reset-x``, ``reset-x-rtl``
     - holds ``rst_n`` low from an unknown state, with the clock running,
       then releases it, on the routed netlists and the RTL
     - no control output (``lane_idle``, ``drop_strobe``, ``rec_valid``,
       ``bist_fail``, ``hreadyout``, ``hresp``, ``irq``) is unknown in the
       16 cycles after reset, and ``IRQ_ENABLE`` and ``IRQ_STATUS`` then
       read 0, bit 2 of the drop interrupt included
   * - ``flat-timing``
     - links the top with the lane's netlist in all four lanes, reads each
       lane's parasitics at its instance, and times func, shift and bist at
       7.518 ns at the slow and the fast corner, each in a run of its own
     - setup and hold slack not negative, no unconstrained endpoint,
       every driven net annotated, and the slow corner set beside each
       level's own final timing in every mode
   * - ``flat-timing-signoff``
     - the same on each corner's own extraction from the whole runs of
       ``trace_lane`` and ``trace_compressor``
     - as above
   * - ``flat-timing-150``, ``flat-timing-signoff-150``
     - the same two at 6.666 ns, with ``func_150.sdc`` and ``bist_150.sdc``,
       the second on the extraction of ``trace_lane_150`` and
       ``trace_compressor_150``
     - as above, beside each level's final timing at 150 MHz
   * - ``gate-bist``, ``gate-bist-150``
     - starts the march over AHB-Lite on the routed netlists of the top and
       the four lanes, with the clock at 7.518 ns and at 6.666 ns, and
       reads the 16 fail flags
     - the testbench ran at the period asked for, and all 16 macros pass
       in under 6,000 cycles
   * - ``targets``
     - lane utilization, the top's utilization, channels, outline, scan
       chains, and clock arrival at the port registers of each level
     - lane utilization 54 to 58% at placement, channels at most 40 um, a
       top die of at most 5,400,000 um2 with an aspect ratio of 1.5 to 1.7,
       8 chains of at most 500 a level, and every port register within the
       225 ps setup uncertainty of the mean arrival that the port budgets
       count from. The top's utilization has no limit and is reported.
   * - ``top-pins``
     - compares the top's abstract with release 1.2's outline and pins
       (section *Hand-off*)
     - every pin of release 1.2 is compared and none differs
   * - ``lane-pins``
     - compares the lane's abstract with release 1.3's outline and 240
       pins, from the committed reference
       ``flow/handoff/release13_lane_pins.lef``
     - every pin of release 1.3 is compared and none differs
   * - ``gating-lane``, ``gating-top``
     - runs every test of the locked testbench with
       ``verify/gating/lane_checks.sv`` or ``verify/gating/top_checks.sv``
       bound in, at 6.666 ns and the memory tests also at 7.518 ns. Each
       gated register of release 1.4 is compared with an ungated copy in
       every cycle in which it is used: with ``test_mode`` at 0, after a
       cycle with ``test_mode`` at 1 only from the next reset on, and for
       the item, read-data and SRAM data-out registers from their first
       load after a reset or after such a cycle. Each skipped difference
       write is compared with the word the macro holds, and at the top the
       partial masks with the decode of ``ring_end`` (P4) and the register
       read with zero in each data phase of a buffer read (P5)
     - every test passes, every checker reports, and no assertion fires
   * - ``power-accesses``
     - runs the workload test at 6.666 ns with
       ``verify/power/access_monitor.sv`` bound in, which counts each SRAM's
       enabled cycles, reads, writes, writes of the word already held and
       reads that no output uses
     - the run passes and all 16 macros are counted, with no consuming edge
       without a read
   * - ``power-breakdown``
     - breaks each whole run's power down by kind, by unit and by register
       group (``verify/power/breakdown.py``), the top's lanes by the lane
       run that the top names
     - every line of each run's instance table is read and the parts add
       up to ``power_mw``
   * - ``mutant-proofs``
     - proves each surviving mutant (a patch in ``tests/cases/``) equal to
       the original RTL at the ports of the smallest unit that holds it,
       from reset, with the equivalence checker
     - the checker exits 0 for every mutant. It fails at present, as a
       listed miss, and runs on its own rather than in ``make signoff``.
       The lane's ``hash_bits`` mutant gets no answer, also with the
       relation that states why it is equivalent, and the top's
       ``gap_fits`` mutant is not equivalent (``mutant-witness-top`` shows
       it at the top's ports). Since commit 8b75247 the testbench's drain
       run kills ``gap_fits`` in the sign-off's mutant check, so only
       ``hash_bits`` survives there.
   * - ``antenna-strict``
     - runs the kit's antenna deck on the top's GDS with the four lanes,
       edited at run time so that a diode protects a gate only at the layers
       that already join it (document *Strict antenna check*)
     - no marker in any of the 31 antenna categories

Each script has a target that runs it on bad inputs (``scan-shift-bad``,
``reset-x-bad``, ``flat-timing-bad``, ``gate-bist-bad``,
``gate-bist-bad-period``, ``targets-bad``, ``top-pins-bad``,
``lane-pins-bad``, ``gating-lane-bad``, ``gating-top-bad``,
``power-breakdown-bad``, ``mutant-proofs-bad``, ``mutant-proof-hash-bad``,
``antenna-strict-bad``),
which passes only when the script fails on each of them for the expected
reason. ``flat-timing-bad`` includes a case that times the 133 MHz grade's
reports as the 150 MHz grade's and must fail, and the same files at
133 MHz, which must pass. ``gate-bist-bad-period`` judges the 7.518 ns
march as a 6.666 ns run and must fail on the period. The bad inputs are in
``tests/cases/``, are written into ``build/`` by a generator there, or are
written by the script from a copy of the routed netlist. CI runs
``top-pins-bad``, ``lane-pins-bad``, ``gating-lane-bad``,
``gating-top-bad``, ``power-breakdown-bad``, ``mutant-proofs-bad``,
``antenna-strict-bad`` and the flat timing cases on report files, which
need no routed level.

Utilization is judged on the placed lane, after the scan swap and before
the clock tree, where the floorplan sizes the core for 56%. The routed
figure with the clock tree and the repair buffers is printed beside it.

The top's own utilization is printed on a line of its own, marked INFO. It
is the area of the top's standard cells over the row sites open to them,
which are the rows less every site that a placement blockage, a halo, a lane
or an SRAM covers. The rows under the soft blockages of the channels and of
the port rows therefore do not count, and neither do the rows that the
floorplan removed around the macros. The cells are sorted as in the lane,
with fill and tap cells left out, and the figure is given on the placed and
on the routed top, each with and without the clock-tree and repair buffers.
The cells that stand under the soft blockages, mostly buffers of ports and
long wires, count as cells, and their number and area are listed in the
output. The line fails when the layout is missing, has no rows or no
standard cells, or does not parse.

The outline item prints the die's size and area with the area limit beside
the aspect ratio. The limit is the area target of release 1.1, which is
tighter than the goal that the sign-off limits keep for the top's die.

A channel is a strip of the top in which no standard cell may be placed,
between two hard objects that face each other: the lanes, the buffer SRAMs
and the die edges that carry ports. A cell may be placed only on a row
site that no placement blockage touches. Soft blockages count as well,
because they keep logic out and admit only the buffers that timing repair
adds, while partial blockages only limit the density and do not count.

The check reads the top's DEF with the lane's abstract and the SRAM's LEF.
For every two objects whose spans overlap in x or y, it walks along the
common span and looks across the gap. Where no open site lies across the
gap, the whole gap is a channel. Where there are open sites, the clear
stretch from each lane or SRAM to the first of them is a channel too, and
this is how the strip between a lane and the spine is measured. A pin
channel between two SRAMs that holds rows of logic is therefore judged only
by the clear stretches beside the SRAMs. An object that stands in the gap
hides it up to the nearest row beyond the object, because rows stop a halo
short of every macro and a row that would reach into the halo is cut
whole. Otherwise the row-free band below an SRAM, or the gap between two
stacked SRAMs, would be read as a strip between the lanes on either side.

A channel can also run the length of the gap, as a channel beside the lanes
would if its blockage reached from the south to the north edge, with ports
on both. Where such a channel is closed at both ends along the gap, by an
object, an open site or the die's end, and is shorter there than the gap,
its width is measured across it, from the object's face or the first open
site at each end. The end of the two objects' common span does not close a
channel, because the blocked area may go on past it.

Strips shorter than one row are left out, since they only arise where a
blockage and a macro end within a site of each other. Every strip is listed
with its two objects and its width, widest first, in the output and in
``channels.txt`` beside the summary, and the result names the widest. A top
without rows or without placed ports is not measured and fails.

Each lane and SRAM is taken at its DEF orientation, with its width and
height swapped when it is turned (W, E, FW and FE), so the SRAMs may stand
turned anywhere in the die. An orientation that DEF does not define fails
the item. Besides its bad cases, ``targets-bad`` runs three floorplans that
must pass: one with the SRAMs stacked at the south end of the spine and
38 um channels, the same with the channels blocked from the south to the
north edge, and one with the four SRAMs turned in two columns in the spine.
A 60 um column blocked from edge to edge in the spine of the second must
fail. The routed top of release 1.0 (commit 40cde0c), trimmed to what the
check reads, must fail the outline for its area.

Path classes
------------

``make path-classes`` sorts the worst setup path of every endpoint at the
slow corner in ``func`` at 6.666 ns into the classes of the 150 MHz grade's
plan (run record *Release 1.3*, section *Release 1.2 at 6.666 ns*). It
times the lane alone, the top on the lane's slow view, and the top with its
four lanes flat, all on the slow extraction of the whole runs of
``trace_lane_150`` and ``trace_compressor_150``, so you must run those
first. Each path goes to the first class whose start and end it matches:

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``reset_recovery``
     - from ``rst_n``
   * - ``sram_capture``
     - from an SRAM's outputs
   * - ``ahb_read_data``
     - to ``hrdata``
   * - ``packer_ring``
     - from the packer to the packer or the buffer
   * - ``record_bus``
     - from a lane to the merge
   * - ``bist_to_lanes``
     - from the BIST controller into a lane
   * - ``lane_predict_loop``
     - from the stride or value predictor to either
   * - ``lane_input``
     - within the lane's input stage
   * - ``lane_outputs``
     - to the lane's ports
   * - ``lane_to_top``, ``top_to_lane``
     - the rest of the paths from or into a lane
   * - ``other``
     - every other path

The reports ``lane.rpt``, ``top.rpt`` and ``flat.rpt`` in
``build/verify/grade/`` give the constraints and extraction they read, then
one line a class with its endpoints, the failing ones, the worst slack and
the start and end of the worst path. Classes that pass give their margin
as well. The ``.paths`` file beside each report holds the worst path of
every failing class in full. The target judges no slack, since the sign-off
and flat timing do. It fails when a run stops or leaves a report without
its last line, and ``make path-classes-bad``, which gives it a lane without
its extraction, must see it fail and write no report.

Hand-off
--------

``make handoff`` writes every view of both levels into ``build/handoff``
from the final databases, checks the abstracts and the timing views, and
lists them with their sizes in ``manifest.txt``. One layout has one GDS,
one set of netlists, parasitics and abstract, and one set of Liberty views,
which serve both grades. Only the constraints differ. Each level gets
``_func.sdc`` and ``_bist.sdc`` at 7.518 ns, ``_func_150.sdc`` and
``_bist_150.sdc`` at 6.666 ns, and ``_shift.sdc`` for both, each written
resolved with the budgets of its grade. The hand-off scripts' README lists
the 28 views. The target then holds the top's abstract to release 1.2's
pins and writes the result to ``top_pins.txt``.

``make top-pins`` makes the same comparison on
``build/trace_compressor/trace_compressor.lef``. The reference,
``flow/handoff/release12_pins.lef``, holds the header, outline and 575 pins
of release 1.2's top abstract. The comparison covers the macro's class,
size, origin and symmetry, and the name, direction, use and port shapes of
every pin. It passes only when every pin of the reference is compared and
none differs. Obstructions and the pins' antenna figures are printed as
INFO and never compared, because they change with every layout.
``make top-pins-bad`` runs the comparison on release 1.2's pins with
obstructions over the die, which must pass, and with pin ``irq`` moved 2 um
along its edge, which must fail at ``irq`` alone. It needs no build, and CI
runs it.

Mask comparison
---------------

A metal-only change may alter only the metal and via layers of the layout
that it starts from. ``verify/masks/compare_masks.py`` shows this for two
GDS files. It reads both, flattens every layer that either file holds from
the top cell down, and compares the two by an XOR of KLayout's deep
(hierarchical) regions with 4 threads. Texts are compared by position and
string. For each layer that differs, the check prints its layer and
datatype, its name in the kit, the area and polygon count of the XOR or the
number of texts that differ, and the box that holds the differences. The
layers that differ are listed again at the end of the report. They are the
masks that the change needs.

Release 1.3 makes no metal-only change, so main runs the comparison only
on small layouts of a few cells, which CI runs with
``make masks-bad-small``. The check stays beside the metal-only ECO's
library in ``flow/common/``, whose connection check
(``flow/common/eco_check.py``) CI runs on its bad case with
``make eco-spares-bad``.

The allowed layers are Metal1 to TopMetal2 with their drawing, pin, text
and filler purposes, and the six vias with their drawing purpose, which is
the only purpose that the kit defines for a via. The numbers are looked up
by name at run time in the kit's KLayout layer properties
(``ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp`` under ``$PDK_ROOT``) and
printed at the start of the report. The kit gives these:

.. list-table::
   :header-rows: 1

   * - layer
     - drawing
     - pin
     - text
     - filler
   * - Metal1
     - 8/0
     - 8/2
     - 8/25
     - 8/22
   * - Metal2
     - 10/0
     - 10/2
     - 10/25
     - 10/22
   * - Metal3
     - 30/0
     - 30/2
     - 30/25
     - 30/22
   * - Metal4
     - 50/0
     - 50/2
     - 50/25
     - 50/22
   * - Metal5
     - 67/0
     - 67/2
     - 67/25
     - 67/22
   * - TopMetal1
     - 126/0
     - 126/2
     - 126/25
     - 126/22
   * - TopMetal2
     - 134/0
     - 134/2
     - 134/25
     - 134/22
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     -
     -
     -
   * - TopVia1, TopVia2
     - 125/0, 133/0
     -
     -
     -

The check fails, with exit status 1 and a last line that begins with FAIL,
when a layer outside this list differs. It also fails when an allowed name
is missing from the layer properties, when a file cannot be read or does not
hold exactly one top cell, when the top cells' names or the database units
differ, when a layer cannot be compared, and when the run stops with an
error or passes its time limit (60 s for the small cases). The last line
counts the layers compared, those that differ and those outside the list.

``tests/cases/mask_cases.py`` writes the small layouts into
``build/masks/small`` with the kit's layer numbers. Every case is a target
of its own, and ``masks-bad-small`` runs them all. They took under two
seconds at commit c75b8c5.

.. list-table::
   :header-rows: 1

   * - target
     - candidate
     - expected
   * - ``masks-bad-small-moved``
     - one gate moved east by a site
     - fail, with Activ, NWell and the text layer among the 6 layers
       outside the list
   * - ``masks-good-small-metal``
     - a via added and a Metal2 strap moved
     - pass, with 5 of 14 layers differing and Via1 listed
   * - ``masks-bad-small-top``
     - the top cell renamed
     - fail on the top cells' names
   * - ``masks-bad-small-read``
     - the layout cut off at half its length
     - fail, since the candidate cannot be read
   * - ``masks-bad-small-kit``
     - layer properties without the vias
     - fail, with 6 allowed layers not found
   * - ``masks-bad-small-timeout``
     - a time limit of 0
     - fail on the time-out

The comparison looks only at the flattened shapes of each layer and
datatype. Cell names, the hierarchy, GDS properties and the size,
orientation and font of texts are not compared, and a shape moved from one
allowed layer to another passes. A layer that KLayout cannot compare fails
the run, but no input has been found that makes it do so.

Release 1.2
-----------

Release 1.2's ECO was signed off at commit 9418b18. Check out that commit
to rerun it, since main no longer holds the ECO's layout stage, its
configuration ``trace_compressor_eco`` or the ECO targets of the own
scripts. At 9418b18, ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
from a clean checkout took 133 minutes and gave SIGNOFF PASS for
``trace_lane``, release 1.1's ``trace_compressor`` and the ECO's top, with
every own script passing. In that run the mask comparison found Metal1 to
Metal5 and Via1 to Via4 different from release 1.1's top and the other 29
of 38 layers equal, and ``make handoff`` in the same checkout wrote the ECO
top's abstract equal to release 1.1's byte for byte (run record *Release
1.2*). Earlier, at commit c75b8c5, release 1.1's top compared with itself
in 150 s at a peak of 531 MB.

What is not checked
-------------------

The simulations run the kit's cell models without timing, so they check
function and not races in shift, and ``gate-bist-150`` changes only the
testbench's bus timing. Capture in scan mode is not simulated, and no test
patterns are generated. The SRAMs and clock gates are the project's
behavioural models. The flow's own extraction serves both corners in
``flat-timing`` and ``flat-timing-150``, and the ``-signoff`` targets read
the command's extraction, whose maximum and minimum RC scale the nominal
capacitance by 1.12 and 0.88. The path classes are reported and not
judged.
