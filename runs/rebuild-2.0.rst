Release 2.0 rebuilt from the main line
======================================

After the square-die candidate, the layout's scripts and settings went back to
release 2.0's (commit bff23cf, which takes ``flow/`` and
``scripts/check_floorplan.py`` from design commit 0821f05). Against 0821f05
the commit differs in no input of synthesis or the layout::

    $ git diff --stat 0821f05 bff23cf -- rtl constraints flow tools signoff tb design.json scripts Makefile model tests

lists ``Makefile`` (the two CI chains side by side), ``scripts/route_use.py``
(a report script that no stage runs), ``tb/README.rst`` and ``tb/pending``
(which no stage reads).

Run rb-2.0 is ``make backend`` in a fresh clone of bff23cf with an empty
``build/`` linked outside the checkout: synthesis, the layout, the back end,
the GDS with fill and the views, in 37 minutes, with an equivalence check and
a development run of change 2's stage beside it for part of the time. Every
result equals release 2.0's database from run so-08:

.. list-table::
   :header-rows: 1

   * - View
     - so-08
     - rb-2.0
   * - Final DEF, sha256
     - 143fdd28da2a703b...
     - the same
   * - Final netlist, sha256
     - 780dd5d328af157d...
     - the same
   * - Final database, sha256
     - 07e8ab23c0ae4af8...
     - the same
   * - Final GDS, digest without dates (``scripts/gds_digest.py``)
     - 4f9eee46082f1ee4...
     - the same
   * - Views (LEF, netlist, Liberty and SPEF of each corner, SDC)
     - 7 files
     - each byte for byte the same

No sign-off ran in rb-2.0; the release run of change 2 signs off the rebuilt
release again before it makes the change.
