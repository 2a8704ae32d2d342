Release 1.0
===========

Release 1.0 of the trace compressor is commit 40cde0c. It is the
signed-off design: ``make signoff`` from a clean checkout of that commit
gives SIGNOFF PASS for ``trace_lane`` and for ``trace_compressor``, with the
die-area goals of the outline, and every one of the project's own sign-off
scripts passes.

What the release holds
----------------------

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
----------------------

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
-------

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
----------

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
  the same decoded record times.
- The target check would misread a blocked strip that runs from one ported
  die edge to the other. The released floorplan has none.
- The top's logic is 18,177 cells, above the planned 12,000 and within the
  24,000 ceiling.
