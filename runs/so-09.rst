so-09: sign-off of the release 3.0 candidate (not a release)
============================================================

Run so-09 is ``make signoff`` from a clean checkout at 24500d2, the square
die of 2,751.84 um with the edge-row arrangement of run gr-04 (the layout of
its run S1). It was run to learn which targets the candidate holds besides
the global-route gate that it misses. It is not a release run and wrote no
record.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, rtl
     - pass (mutants: the same survivors as so-08, listed in ``tb/README.rst``)
   * - equivalence, gate-level simulation
     - pass (20 of 20)
   * - placement, crossings, antenna, macros, grid
     - pass
   * - parasitics, corners, slack (63 of 63), clocks, electrical (28 of 28),
       sdc, exceptions, constrained
     - pass: setup and hold with 5% OCV closed in every mode at all three
       corners
   * - power, ir
     - pass: static drop VDD 4.81 mV (0.40%), VSS 3.93 mV (0.33%)
   * - lvs
     - pass, 26 of 26
   * - routing
     - open on ``top_layer``, the ``tool:`` row of ``tb/pending`` (the 56
       bond pads counted as signal shapes)
   * - drc
     - still running when this record was written, 2 h 20 min into the
       sign-off; its result, and the command's verdict, are not known here

The project's own route-overflow check fails on this layout: the reference
stage's two global routes end 2 tracks over the derived capacity (run gr-04,
S1). That is why no release was cut.

The layout picture of the candidate, drawn by ``flow/picture.tcl`` from this
run's final database, is ``doc/layout_candidate.png``.
