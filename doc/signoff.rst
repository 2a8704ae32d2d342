Sign-off
========

The design is signed off at two levels. The installed ``signoff`` command
judges each level against its configuration in ``signoff/``, the lane
first, since the top's run needs a passing run of the lane on the same GDS
and RTL. The project's own scripts then cover what the command does not
measure: scan shift, the state after reset, timing across both levels,
the memory BIST on the routed netlists, the floorplan targets, proofs
of the mutants that the mutant check leaves alive, and the antenna rules
under a stricter reading of diodes. The
design is signed off when one run of ``make signoff`` gives SIGNOFF PASS at
both levels and every script passes.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff``
     - builds both levels to GDS and the lane's views, runs the command on
       the lane and then the top, then every script below
   * - ``signoff run signoff/trace_lane.toml``
     - the lane's whole run, reports in ``build/signoff/trace_lane``
   * - ``signoff run signoff/trace_compressor.toml``
     - the top's whole run, after the lane's
   * - ``make scan-shift reset-x reset-x-rtl flat-timing flat-timing-signoff gate-bist targets``
     - the own scripts on the routed levels in ``build/``
   * - ``make mutant-proofs mutant-proofs-bad mutant-proof-hash-bad``
     - the mutant proofs, which read only the RTL
   * - ``make antenna-strict antenna-strict-bad``
     - the strict antenna check on the top's GDS, 30 to 36 minutes
   * - ``make signoff-eco-scripts``
     - the own scripts on the ECO's top of release 1.2 (section *The ECO's
       top*)
   * - ``make masks masks-bad``
     - the mask comparison of the ECO's top with release 1.1's, and its
       cases on copies of release 1.1's top, 3 to 5 minutes each

A whole run on eight cores takes about 20 minutes for the lane and 35 minutes
for the top, most of it in DRC. Each script on the routed levels takes under
a minute. The mutant proofs take about 22 minutes, since both proofs run
close to their 900 s limit (see the verification document, section
Mutants). The
results of each script are under ``build/verify/``.

Own scripts
-----------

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
       read 0
   * - ``flat-timing``
     - links the top with the lane's netlist in all four lanes, reads each
       lane's parasitics at its instance, and times func, shift and bist at
       the slow and the fast corner, each in a run of its own
     - setup and hold slack not negative, no unconstrained endpoint,
       every driven net annotated, and the slow corner set beside each
       level's own final timing in every mode
   * - ``flat-timing-signoff``
     - the same on each corner's own extraction from the whole runs
     - as above
   * - ``gate-bist``
     - starts the march over AHB-Lite on the routed netlists of the top and
       the four lanes and reads the 16 fail flags
     - all 16 macros pass in under 6,000 cycles
   * - ``targets``
     - lane utilization, the top's utilization, channels, outline, scan
       chains, and clock arrival at the port registers of each level
     - lane utilization 54 to 58% at placement, channels at most 40 um, a
       top die of at most 5,400,000 um2 with an aspect ratio of 1.5 to 1.7,
       8 chains of at most 500 a level, and every port register within the
       225 ps setup uncertainty of the mean arrival that the port budgets
       count from. The top's utilization has no limit and is reported.
   * - ``mutant-proofs``
     - proves each surviving mutant (a patch in ``tests/cases/``) equal to
       the original RTL at the ports of the smallest unit that holds it,
       from reset, with the equivalence checker
     - the checker exits 0 for every mutant. It fails at present, as a
       listed miss, and runs on its own rather than in ``make signoff``:
       the lane's ``hash_bits`` mutant gets no answer, also with the
       relation that states why it is equivalent, and the top's
       ``gap_fits`` mutant is not equivalent (``mutant-witness-top`` shows
       it at the top's ports). Since commit 8b75247 the testbench's drain
       run kills ``gap_fits`` in the sign-off's mutant check, so only
       ``hash_bits`` survives there
   * - ``antenna-strict``
     - runs the kit's antenna deck on the top's GDS with the four lanes,
       edited at run time so that a diode protects a gate only at the layers
       that already join it (document *Strict antenna check*)
     - no marker in any of the 31 antenna categories. It takes 30 to 36
       minutes and runs on its own, outside ``make signoff``

Each script has a target that runs it on bad inputs (``scan-shift-bad``,
``reset-x-bad``, ``flat-timing-bad``, ``gate-bist-bad``, ``targets-bad``,
``mutant-proofs-bad``, ``mutant-proof-hash-bad``, ``antenna-strict-bad``,
``handoff-eco-bad``),
which passes only when the script fails on each of them for the expected
reason. The bad inputs are in ``tests/cases/``, are written into ``build/``
by a generator there, or are written by the script from a copy of the
routed netlist.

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

The ECO's top
-------------

Release 1.2 adds the drop interrupt to release 1.1's routed top by a change
of its metal alone, on spare cells. The ECO's stages write their results
into ``build/trace_compressor_eco``, with the file names of
``build/trace_compressor``, and the lane stays as it is. The own scripts
run on the ECO's top through targets of their own, which use the same
recipes with the ECO's folder in place of the top's.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``scan-shift-eco``
     - ``scan-shift`` on the ECO's top with the lane's netlist, and traces
       release 1.1's top beside it
     - as ``scan-shift``, and every chain has the input, lanes, flip-flops
       and order that it had in release 1.1. The two new flip-flops are
       not scan flip-flops and stay off the chains.
   * - ``reset-x-eco``, ``reset-x-rtl-eco``
     - ``reset-x`` on the ECO's top, and on the patched RTL in
       ``build/eco/src/rtl``
     - as ``reset-x``, so ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` read 0
       after reset
   * - ``flat-timing-eco``, ``flat-timing-signoff-eco``
     - flat timing of the ECO's top with the four lanes, in func, bist and
       shift, on the flow's extraction and on the whole run's
       (``build/signoff/trace_compressor_eco/parasitics`` and
       ``build/signoff/trace_lane/parasitics``)
     - as ``flat-timing``, beside the ECO top's own final timing
       (``make top-final-timing-eco``)
   * - ``gate-bist-eco``
     - the march on the ECO's top and the lane's netlist
     - as ``gate-bist``
   * - ``targets-eco``
     - ``targets`` with the ECO's routed top, and release 1.1's placed top
       for the placed utilization, since the ECO moves no cell
     - as ``targets``
   * - ``handoff-eco``
     - writes the ECO top's views into ``build/handoff_eco`` and compares
       its abstract with release 1.1's (the hand-off scripts' README)
     - every view is written and checked, and the abstract equals release
       1.1's byte for byte or in every macro, pin and obstruction statement

Run the whole sign-off of the ECO's top first, since
``flat-timing-signoff-eco`` reads its extraction, then the scripts:

.. code-block:: sh

   signoff run signoff/trace_compressor_eco.toml -j 8
   make signoff-eco-scripts
   make handoff-eco

``make signoff-eco-scripts`` runs every target of the table but
``handoff-eco``, with ``-k``, and ends with one line that says whether all
passed. make builds nothing of the ECO for these targets. A target fails
when ``build/trace_compressor_eco`` or, for ``reset-x-rtl-eco``, the patched
RTL is missing. ``make signoff`` does not run them.

The new bad cases are ``scan-shift-bad-chains`` (in ``scan-shift-bad``), a
joined chain that the comparison with the unbroken top must refuse,
``reset-x-bad-register`` (in ``reset-x-bad``), a flip-flop of
``IRQ_ENABLE[1]`` without reset that ``irq`` hides and only the read shows,
and ``handoff-eco-bad``.

Mask comparison
---------------

Release 1.2 is a metal-only change of release 1.1's top, so its top GDS may
differ from release 1.1's only on the metal and via layers. ``make masks``
shows this. It reads both files, flattens every layer that either file
holds from the top cell down, and compares the two by an XOR of KLayout's
deep (hierarchical) regions with 4 threads. Texts are compared by position
and string. For each layer that differs, the check prints its layer and
datatype, its name in the kit, the area and polygon count of the XOR or the
number of texts that differ, and the box that holds the differences. The
layers that differ are listed again at the end of the report. They are the
masks that the change needs.

The allowed layers are Metal1 to TopMetal2 with their drawing, pin, text
and filler purposes, and the six vias with their drawing purpose, which is
the only purpose that the kit defines for a via. The numbers are looked up
by name at run time in the kit's KLayout layer properties
(``ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp`` under ``$PDK_ROOT``) and
printed at the start of the report. The runs below used these numbers:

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
error or passes its time limit (1,800 s for the top). The last line counts
the layers compared, those that differ and those outside the list.

.. list-table::
   :header-rows: 1

   * - target
     - compares
   * - ``masks``
     - ``MASKS_REFERENCE`` (release 1.1's top, ``build/trace_compressor/6_final.gds``)
       with ``MASKS_ECO`` (the ECO's top, ``build/trace_compressor_eco/6_final.gds``),
       report in ``build/masks/masks.rpt``
   * - ``masks-bad-moved``
     - the reference with a copy in which one scan flip-flop of the top cell
       is moved east by one site (0.48 um), which must fail on Activ, GatPoly
       and Cont
   * - ``masks-bad-nwell``
     - the reference with a copy in which a 2 um NWell square is added to the
       top cell, which must fail on NWell alone
   * - ``masks-good-metal3``
     - the reference with a copy in which a 2 um Metal3 square is added to
       the top cell, which must pass with Metal3 listed
   * - ``masks-bad-small``
     - small layouts of a few cells, run by CI in under two seconds: a gate
       moved by a site, which must fail, a via added and a Metal2 strap
       moved, which must pass with Metal2 and Via1 listed, a renamed top
       cell, a truncated file, a layer file without the vias and a time
       limit of 0

``masks-bad`` runs the three cases on copies of the top. The copies are
written into ``build/masks/cases`` by ``tests/cases/mask_cases.py``, which
also writes the small layouts with the kit's layer numbers. The targets
read the GDS files as they are in ``build/`` and never build them, so you
must build release 1.1's top first, and you can point either variable at
another file.

The runs below were made at commit c75b8c5 on release 1.1's routed top
(2.94 by 1.83 mm, 231 cells, 38 layers, SHA-256 beginning 721e6ef7). The
ECO's top had not been built then. In the whole run of release 1.2 at
commit 9418b18, ``make masks`` found Metal1 to Metal5 and Via1 to Via4
different and every other of the 38 layers the same, and the three cases
on copies of release 1.1's top gave the expected verdicts (run record
*Release 1.2*).
Release 1.1 was compared with itself by ``make masks`` with ``MASKS_ECO``
set to a copy of the same file. Times are those of the make target, with
the copy of the case written, and memory is the comparison's peak resident
size.

.. list-table::
   :header-rows: 1

   * - case
     - last line
     - layers that differ
     - time
     - peak memory
   * - release 1.1 with itself
     - ``PASS 38 layers compared, 0 differ, 0 outside the allowed layers, 0 not compared``
     - none
     - 150 s
     - 531 MB
   * - Metal3 square
     - ``PASS 38 layers compared, 1 differ, 0 outside the allowed layers, 0 not compared``
     - 30/0 Metal3.drawing, 4.000 um2 in 1 polygon
     - 234 s
     - 546 MB
   * - NWell square
     - ``FAIL 38 layers compared, 1 differ, 1 outside the allowed layers, 0 not compared``
     - 31/0 NWell.drawing, 4.000 um2 in 1 polygon
     - 214 s
     - 540 MB
   * - flip-flop moved
     - ``FAIL 38 layers compared, 8 differ, 5 outside the allowed layers, 0 not compared``
     - Activ, GatPoly, Cont, pSD and NWell drawing, and the allowed Metal1
       drawing, pin and text
     - 278 s
     - 575 MB

A layer takes 3 to 5 s where the two files agree, and up to 30 s on Metal2
and Metal3, which carry most of the top's routing, and on the layers of a
cell that has moved. The comparison runs on one core for most of the time,
since most of the work lies in the top cell, so the 4 threads shorten it
little.

The comparison looks only at the flattened shapes of each layer and
datatype. Cell names, the hierarchy, GDS properties and the size,
orientation and font of texts are not compared, and a shape moved from one
allowed layer to another passes. A layer that KLayout cannot compare fails
the run, but no input has been found that makes it do so.

What is not checked
-------------------

The simulations run the kit's cell models without timing, so they check
function and not races in shift. Capture in scan mode is not simulated, and
no test patterns are generated. The SRAMs and clock gates are the
project's behavioural models. The flow's own extraction serves both corners
in ``flat-timing``, and ``flat-timing-signoff`` reads the command's
extraction, whose maximum and minimum RC scale the nominal capacitance by
1.12 and 0.88.
