Release 1.0
===========

Release 1.0 is the database of the sign-off run so-04 (``make signoff`` from a
clean checkout at design commit 932e897, 58 minutes), released without any
change to the design. The release commit is 076ba4d; the repository carries no tags.

Verdict of so-04: **SIGNOFF OPEN lippe_irt: 29 passed; open: routing**. No
check failed. The one open item is ``lippe_irt:routing:top_layer``, whose row in
``signoff/pending`` starts with ``tool:``: the sign-off command counts the 56
signal ports' bond pads on TopMetal2 as signal shapes above Metal5. Its
stand-in, ``make check-signal-layers`` on the routed DEF, passes. The design is
not signed off.

Inputs unchanged since the design commit
----------------------------------------

The layout and the sign-off read the RTL, the constraints, the flow and its
tools' include, the sign-off configuration and locked limits, the testbench,
the design description, the project's checks, the Makefile and the protocol
models. Between 932e897 and the release commit::

    $ git diff --stat 932e897 076ba4d -- rtl constraints flow tools signoff tb design.json scripts Makefile model
     tb/README.rst | 5 ++++-
     1 file changed, 4 insertions(+), 1 deletion(-)

``tb/README.rst`` is the testbench's documentation; no stage and no check reads
it. The other commits since 932e897 change the README, ``doc/`` (generated
checklist, pad list and pictures of so-04) and ``runs/``, including
``runs/signoff.csv``, which ``--record`` rewrote from so-04's own views.

Figures of so-04
----------------

- Setup (ns, slow / typical / fast): func and bist +0.310 / +0.514 / +0.521;
  shift +0.890 / +3.907 / +5.476.
- Hold (ns, slow / typical / fast): func and bist +0.262 / +0.166 / +0.086;
  shift +0.262 / +0.144 / +0.063.
- IR drop VDD 0.45%, VSS 0.37% at 94.49 mW; 59,389 cells; die 8,962,599 um2;
  DRC 3 of 3 with no marker counted; LVS 25 of 25; mutants 28 of 30 and 18 of
  20; insertion delay 2.566 ns; EM 22.5%; decap 63.7%; spares 100 groups,
  farthest 178 um.
- Final DEF sha256 098c6202…, netlist sha256 c6608330… (equal to so-03's).

Rebuilt at the release commit
-----------------------------

``make signoff`` in a clean clone of 076ba4d (run so-05, ``runs/so-05.rst``)
gave the same verdict, the same final DEF and netlist and the same figures.
``make handoff RUN=so-04`` in that clone wrote a manifest without local
changes (``runs/handoff-1.0.rst``).
