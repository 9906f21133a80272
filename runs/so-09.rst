so-09: sign-off of the release 3.0 candidate (not a release)
============================================================

Run so-09 is ``make signoff`` from a clean checkout at 24500d2, the square
die of 2,751.84 um with the edge-row arrangement of run gr-04 (the layout of
its run S1). It was run to learn which targets the candidate holds besides
the global-route gate that it misses. Besides that gate, it misses two fill
density rules of DRC. It is not a release run and wrote no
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
     - FAIL, 3 of 5: global GatPoly density under 15% (GFil.g, 1 marker) and
       Metal2 coverage under 25% in three 800 x 800 um windows (M2Fil.h),
       so the fill stage, sized for release 2.0's die, falls short on the
       smaller one
   * - goals
     - FAIL on the pending row only: the die of 7,572,623 um2 meets the goal,
       so the command asks for the ``tb/pending`` row to be removed; it stays
       because the candidate is not released
   * - record
     - FAIL against release 2.0's recorded figures (die, core area, wire
       length), as expected for another outline; nothing was recorded

The command printed SIGNOFF FAIL: 26 passed; failed drc, goals and record;
open routing. Figures: power 93.2 mW, setup slack +0.530 ns, hold slack
+0.075 ns, wire length 6.02 m. The project's checks then ran: scan shift
through the four chains passed (4,004/4,004/4,004/4,003). The project's own
route-overflow check fails on this layout: the reference
stage's two global routes end 2 tracks over the derived capacity (run gr-04,
S1). That is why no release was cut.

The layout picture of the candidate, drawn by ``flow/picture.tcl`` from this
run's final database, is ``doc/layout_candidate.png``.
