Release 2.0
===========

Release 2.0 is release 1.1's function with change 1 folded into the RTL,
laid out afresh on release 1.0's square outline. It is the database of the
sign-off run so-08 (``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout at design commit 0821f05). The release commit carries this record,
the run's figures in ``runs/signoff.csv`` and the README row. The repository
carries no tags; the release is named by its commit.

Verdict of so-08: **SIGNOFF OPEN lippe_irt: 27 passed; open: routing, goals**. No check failed, and record wrote the run's 16 figures. The open items are the two rows of ``tb/pending`` below. The design is not signed off.

The die goal
------------

Release 2.0 was to have a die of at most 7,618,000 um2, 85% of release 1.0's
8,962,599 um2. The outline at 85% (core 2,268.00 x 1,814.40 um, die
7,604,629 um2) left 16 gcell edges over the global router's adjusted
capacity, 22 after timing repair, and none of 20 trials at that outline nor
any taller core below the square one ended with none (``runs/gr-03.rst``).
The release keeps the square die, and the goal stands in ``tb/pending`` with
that figure. The specification's section "Die and core size" gives the
derivation and the cause.

Inputs unchanged since the design commit
----------------------------------------

Between 0821f05 and the release commit no input of the layout or of the
sign-off changed::

    $ git diff --stat 0821f05 HEAD -- rtl constraints flow tools signoff tb design.json scripts Makefile model tests

lists only ``tb/README.rst``, which no stage reads (the release run's mutant count added). The other commits since 0821f05 change the README, ``doc/`` (the budget figures, the generated checklist and pad list, the pictures) and ``runs/``.

Database
--------

Final DEF sha256 143fdd28da2a703bc04ee0dc138115d38f80a524494fa9f60077614493257413, netlist 780dd5d328af157d...; the hand-off manifest is
``runs/handoff-2.0.rst``. The figures against release 1.1 are in
``runs/so-08.rst``.

Open items
----------

- ``lippe_irt:routing:top_layer``, a ``tool:`` row: the sign-off command
  counts the 56 signal ports' bond pads on TopMetal2 as signal shapes above
  Metal5; its stand-in ``make check-signal-layers`` passes.
- ``lippe_irt:goals:die_area_um2``, the missed die goal above.
- No run reaches 0xFFFF, so a clear that meets a count there is judged on
  the netlist by equivalence with the RTL alone (design review, R39).
- A read followed by a clear still removes the counts made between them
  (R42), as in releases 1.0 and 1.1.
