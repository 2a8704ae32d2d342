Releases
========

Release 1.2
-----------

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
