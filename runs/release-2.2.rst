Release 2.2
===========

Release 2.2 is release 2.1 with two cut-through mends (design review, C23
and C24), synthesized and laid out anew in the same outline with the
placement of ``runs/gr-06.rst``. It is the database of the sign-off run so-12
(``make signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit
bffa18e). The release commit carries this record, the run's figures in
``runs/signoff.csv``, the generated checklist and pad list, the layout
picture and the README rows. The repository carries no tags; the release is
named by its commit.

Verdict of so-12: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. The design is not signed off.

Inputs unchanged since the design commit
----------------------------------------

Between bffa18e and the release commit no input of the layout or of the
sign-off changed::

    $ git diff --stat bffa18e HEAD -- rtl constraints flow tools signoff tb design.json Makefile model tests

lists nothing. Under ``scripts/`` the commits add ``extra_netlist.py`` and
its target ``bench-extra-netlist`` in ``checks.mk``, which no stage and no
check of ``make signoff`` runs. The other commits since bffa18e change the
README, ``doc/`` and ``runs/``.

Database
--------

Final DEF sha256 210a4322b64fd4abfb14fe12f159e7a26a2555c7bf1519831ff208bcdbb80921;
the hand-off manifest is ``runs/handoff-2.2.rst``. The figures against
release 2.1 are in ``runs/so-12.rst``, and the extra testbench's run on the
final netlist in ``runs/gl-01.rst``.

Open items
----------

- ``route_overflow`` in ``tb/pending``: two tracks over in the reference
  stage's first global route (``runs/gr-06.rst``).
- ``lippe_irt:routing:top_layer``, a ``tool:`` row, whose stand-in ``make
  check-signal-layers`` passes.
- ``lippe_irt:goals:die_area_um2``, the missed die goal.
- The weaknesses that the README lists.
