Strict antenna check of release 1.1
===================================

A net that crosses a lane's edge is only partly seen by the router at
either level, because the lane's abstract carries no antenna values. The
router's ``check_antennas`` passes such nets, and the route scripts put an
``sg13g2_antennanp`` diode beside each lane input and each gate that a lane
drives for that reason. The sign-off does not judge these antennas, and the
kit's KLayout antenna deck passes a gate whose diode only a higher metal
joins. Whether the diodes protect the gates while the lower layers are
etched had therefore not been shown on the merged layout.

The strict antenna check (``make antenna-strict``) runs the kit's deck with
three edits made at run time, so that a diode counts only at the layers
that already join it to the gate, and every gate is held to the ratios
without a diode. The generated cases show the difference. The kit's deck
refuses only the plate without a diode, while the strict deck also refuses
the diode that Metal3 joins:

.. list-table::
   :header-rows: 1

   * - layout
     - kit's deck, markers
     - strict deck, markers
   * - ``no_diode``, 400 um2 Metal1 plate on an inverter's input
     - 14 (Ant.b_Metal1 to Ant.b_TopMetal2)
     - 14 (the same)
   * - ``metal3_diode``, a diode joined through Metal3 only
     - 0
     - 14 (Ant.b_Metal1 to Ant.b_TopMetal2)
   * - ``metal1_diode``, a diode joined on Metal1
     - 0
     - 0
   * - top of release 1.1, four lanes merged
     - not run in this record
     - 0 in each of 31 categories

The kit's deck was run on the three cases with KLayout 0.30.8, 4 threads,
at commit ec11fb3. The strict figures of the cases come from ``make
antenna-strict-bad`` at the same commit, which passed in 14.4 s in series
(4.5 s with ``-j4``). Its lines for ``metal3_diode`` and its verdicts:

.. code-block:: text

   FAIL Ant.b_Metal1: 2 markers, first polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
   FAIL Ant.b_Metal2: 2 markers, first polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
   ...
   FAIL Ant.b_TopMetal2: 2 markers, first polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
   PASS the check refused a Metal1 plate without a diode
   PASS the check refused a diode joined only on Metal3
   PASS the check passed a Metal1 plate with a diode on Metal1
   PASS the check refused a truncated report
   PASS the check refused a report with rule categories missing
   PASS the check refused a run that KLayout ends with an error
   PASS the check refused a kit deck that the edits do not fit

The top was first checked on ``trace_compressor/6_final.gds`` of the build
made by ``make signoff`` from a clean checkout of 285e10c. The run came
before the script, with a deck written by the same edits and this command,
at 4 threads:

.. code-block:: sh

   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=trace_compressor -rd report=top285.lyrdb -rd threads=4

It took 30 min 16 s of wall time (1,745 s of user time) and 2.9 GB at
most, over 54,496,604 polygons, and exited 0. The script judged its report
with ``--report`` at commit ec11fb3 (the report's folder is left out):

.. code-block:: text

   antenna: top285.lyrdb: top cell trace_compressor, 31 categories, 0 markers
   PASS antenna strict: no marker in the 31 antenna categories

``make antenna-strict`` then ran in the clean checkout of release 1.1
(commit 138776a), on the GDS of its release run, after ``make signoff``
had passed there. The target found the top up to date and ran the check
alone, at 4 threads beside other runs:

.. code-block:: text

   antenna: klayout exited 0 after 36:10
   antenna: .../trace_compressor/antenna.lyrdb: top cell trace_compressor, 31 categories, 0 markers
   PASS antenna strict: no marker in the 31 antenna categories, report .../trace_compressor/antenna.lyrdb

Not checked: the memory of the second run was not measured. The lane's GDS
is covered only inside the top. The kit's unedited deck was not run on the
top in this record.
