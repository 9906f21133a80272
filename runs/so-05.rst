so-05: release 1.0 rebuilt from its release commit
==================================================

so-05 is ``make signoff`` in a fresh clone of the release commit 076ba4d, with an empty ``build/`` linked outside the checkout, on a new
machine. It rebuilt synthesis and every layout stage and signed off the
result. It took 123 minutes, against 58 for so-04, because other runs shared
the machine for most of it (the development runs of change 1 and a CI run);
nothing in it was repeated.

Verdicts as printed::

    SIGNOFF OPEN lippe_irt (not signed off): 29 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    checks: all passed
    checks-fail: every check failed on its bad input

The lock check passed here: the clone stood beside the locked limits.

Comparison with so-04
---------------------

The final DEF (sha256 098c6202...) and netlist (sha256 c6608330...) are byte
for byte those of so-04, and every figure is the same:

- Setup (ns, slow / typical / fast): func and bist +0.310 / +0.514 / +0.521;
  shift +0.890 / +3.907 / +5.476.
- Hold (ns): func and bist +0.262 / +0.166 / +0.086; shift +0.262 / +0.144 /
  +0.063.
- IR drop VDD 0.451%, VSS 0.372% at 94.49 mW; 59,389 cells; die
  8,962,599 um2; wire 7.03 m; electrical 28 of 28; DRC 3 of 3, no marker
  counted; LVS 25 of 25; mutants 28 of 30 and 18 of 20; gate-level
  simulation 18 of 18; record 18 of 18.
- Own checks: scan shift 4,004/4,004/4,004/4,003; BIST 41,131 cycles;
  insertion delay 2.566 ns; port skew 20 ps (port 0); EM 22.5%; decap 63.7%;
  spares 100 groups, 0.86%, farthest 178 um.

The only difference is the run time. The hand-off views made from this
database are recorded in ``runs/handoff-1.0.rst``.
