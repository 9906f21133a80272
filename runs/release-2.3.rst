Release 2.3
===========

Release 2.3 is release 2.2 with one cut-through mend (design review, C25),
synthesized and laid out anew in the same outline with the placement of
``runs/gr-07.rst``. It is the database of the sign-off run so-13 (``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit 103293e).
The release commit carries this record, the run's figures in
``runs/signoff.csv``, the generated checklist and pad list, the layout
picture and the README rows. The repository carries no tags; the release is
named by its commit.

Verdict of so-13: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. The design is not signed off.

Inputs unchanged since the design commit
----------------------------------------

Between 103293e and the release commit no input of the layout or of the
sign-off changed::

    $ git diff --stat 103293e HEAD -- rtl constraints flow tools signoff tb design.json Makefile model tests scripts

lists only ``tb/README.rst``, whose mutant paragraph gives so-13's count and
which no stage and no check reads. The other changes since 103293e are to the
README, ``doc/`` and ``runs/``.

Database
--------

Final DEF sha256 25b69fa196d66cb92fdb79706352bcac94c26f3488f2705d51d3a3ea0b972307;
the hand-off manifest is ``runs/handoff-2.3.rst``. The figures against
release 2.2 are in ``runs/so-13.rst``, and the extra testbench's run on the
final netlist in ``runs/gl-02.rst``.

Open items
----------

- ``route_overflow`` in ``tb/pending``: one track over in the second global
  route of the global-route stage and of the reference stage
  (``runs/gr-07.rst``).
- ``lippe_irt:routing:top_layer``, a ``tool:`` row, whose stand-in ``make
  check-signal-layers`` passes.
- ``lippe_irt:goals:die_area_um2``, the missed die goal.
- The weaknesses that the README lists.
