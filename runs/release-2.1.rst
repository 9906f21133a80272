Release 2.1
===========

Release 2.1 is release 2.0 with change 2 (counter reads that clear) in its
RTL and five functional and two sign-off mends, synthesized and laid out anew
in release 2.0's outline. It is the database of the sign-off run so-11
(``make signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit
5326783). The release commit, 8fb1854, carries this record, the run's figures in
``runs/signoff.csv``, the generated checklist and pad list, the layout picture
and the README rows. The repository carries no tags; the release is named by
its commit.

Verdict of so-11: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. The design is not signed off.

Inputs unchanged since the design commit
----------------------------------------

Between 5326783 and the release commit no input of the layout or of the
sign-off changed::

    $ git diff --stat 5326783 HEAD -- rtl constraints flow tools signoff tb design.json Makefile model tests

lists only ``tb/README.rst``, which no stage reads (the release run's mutant
survivors added). ``scripts/signoff_checklist.py``, which writes
``doc/signoff.rst`` and which no stage reads, now lists the SPI release
check. The other commits since 5326783 change the README, ``doc/`` and
``runs/``.

Database
--------

Final DEF sha256 d4bc4756d2b56d6f7603b3649ed76755c065d2a91595d653e179d32d4c3a1ea6;
the hand-off manifest is ``runs/handoff-2.1.rst``. The figures against
release 2.0 are in ``runs/so-11.rst``.

Open items
----------

- ``route_overflow`` in ``tb/pending``: one track over in the reference
  stage's first global route (``runs/gr-05.rst``).
- ``lippe_irt:routing:top_layer``, a ``tool:`` row, whose stand-in ``make
  check-signal-layers`` passes.
- ``lippe_irt:goals:die_area_um2``, the missed die goal.
- The weaknesses that the README lists.
