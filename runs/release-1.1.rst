Release 1.1
===========

Release 1.1 is release 1.0's routed database with metal-only change 1: a
counter keeps a count that meets a host clear. It is the database of the
sign-off run so-07 (``make signoff`` from a clean checkout at design commit
a01ffee), which rebuilt release 1.0 and then made and signed off the change.
The release commit (5ea7a9f) carries this record and the README row. The
repository carries no tags; the release is named by its commit.

Verdict of so-07 for the change: **SIGNOFF OPEN lippe_irt_eco1: 30 passed;
open: routing**. No check failed. The one open item is
``lippe_irt_eco1:routing:top_layer``, whose row in ``signoff/pending`` starts
with ``tool:``: the sign-off command counts the 56 signal ports' bond pads on
TopMetal2 as signal shapes above Metal5. Its stand-in,
``make check-signal-layers`` on the change's routed DEF, passes. The design
is not signed off. Release 1.0 printed the same verdict in the same run.

Inputs unchanged since the design commit
----------------------------------------

Between a01ffee and the release commit no input of the layout, the change or
the sign-off changed::

    $ git diff --stat a01ffee 5ea7a9f -- rtl constraints flow tools signoff tb design.json scripts Makefile model eco tests

prints nothing. The commits since a01ffee change the README, ``doc/`` (the
picture of the change) and ``runs/``.

Database
--------

Final DEF sha256 0ce9b259899e8d70..., netlist 153121a7f8f445d4..., GDS digest
without dates 59aa05182a3803c9...; the hand-off manifest is
``runs/handoff-1.1.rst``. The figures before and after the change are in
``runs/so-07.rst``; the stage and its finding about the clock trunks in
``runs/eco1-01.rst`` and ``runs/eco1-02.rst``.

Open items
----------

- ``lippe_irt_eco1:routing:top_layer``, the tool row above.
- No run reaches 0xFFFF, so a clear that meets a count there is judged on
  the netlist by equivalence with the patched RTL alone (design review, R39).
- A read followed by a clear still removes the counts made between them
  (R42), as in release 1.0.
