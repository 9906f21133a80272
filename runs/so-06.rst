so-06: release 1.0 and change 1 from a clean checkout
=====================================================

so-06 is ``make signoff`` in a fresh clone of commit 2f01c8e with an empty
``build/`` linked outside the checkout. It rebuilds release 1.0 from the RTL,
signs it off with its own checks, then makes change 1 on the routed database
(``make eco1``: the patched copy, its synthesis, the stage, views and GDS)
and signs that off with ``signoff/lippe_irt_eco1.toml`` and the project's
checks on the change's views.

The first attempt of the sign-off was killed by the machine's out-of-memory
killer, because a development DRC of the change was running beside it. That
DRC was stopped and ``make signoff`` was started again in the same clone and
build folder, where synthesis and every layout stage were up to date and were
not redone. While the release's sign-off ran, ``make eco1`` was started by
hand in the same clone, so that the change's stage was ready when make came to
it; it made the same files that make would have made (the change's DEF is
byte for byte that of the development run, sha256 fb2131867ef2ad82).

Verdicts as printed
-------------------

Release 1.0::

    SIGNOFF OPEN lippe_irt (not signed off): 29 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    checks: all passed
    checks-fail: every check failed on its bad input

Its DEF, netlist and every figure equal so-04's and so-05's, and its GDS has
the same digest without dates as so-05's (``runs/handoff-1.0.rst``).

Change 1::

    SIGNOFF FAIL lippe_irt_eco1 (not signed off): 29 passed; failed: record;
      open: routing; not applicable: rebuilt, levels, faults
    FAIL  record       12 of 13 items passed
            fail listed: 5 figures are not in runs/signoff.csv (--record writes
            them): excepted_endpoints, exceptions, max_delays_ns, multicycles,
            timed_endpoints
    PASS  frozen 7 of 7 (cells added, removed, resized, moved: 0; nets rerouted 118)
    PASS  goals 6 of 6; drc 3 of 3 (no marker counted; 1,014 Pad.fR markers
          inside the pad cells noted, as for the release); lvs 25 of 25;
          equiv and rtl against the patched RTL; gatesim 20 of 20 (ten runs on
          both netlists); mutants 28 of 30 and 18 of 20; electrical 28 of 28;
          slack 63 of 63; ir 2 of 2
    eco1 checks: all passed
    checks-fail: eco1_spares (fails on a list that leaves out one wired spare)

Every check of the change passed except record, and routing's tool row.
The record check failed because ``runs/signoff.csv`` held only the change's
figures of bench, size, placement, routing, power, slack and rtl: the
``--record`` run before so-06 was given those checks alone, as for the
release in an earlier session, and the release's rows for the five timing
counts came from a whole run. After so-06 the five rows were written by
``signoff run signoff/lippe_irt_eco1.toml --record --only
constrained,exceptions,sdc`` on the same change (its DEF is byte for byte
so-06's). No whole run has judged the completed file yet, so the change's
sign-off stands at SIGNOFF FAIL on record, and release 1.1 was not made from it.

Own checks on the change's views (``build/eco1/checks/logs``): scan shift
4,004/4,004/4,004/4,003, BIST 41,131 cycles, reset X from cycle 256,
insertion delay 2.566 ns, port skew 20 ps (port 0), EM 22.5%, decap 63.7%,
spares 100 groups with 669 free cells and the farthest instance 178 um from a
group with a free cell, signal layers 0 failures. Each equals the release's,
because the change moves no cell and no clock wire.

Before and after
----------------

Sign-off figures of the release (so-06, first part) and of change 1 (so-06,
second part). Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Change 1
   * - Setup, func and bist
     - +0.310 / +0.514 / +0.521
     - +0.301 / +0.514 / +0.521
   * - Setup, shift
     - +0.890 / +3.907 / +5.476
     - +0.890 / +3.906 / +5.475
   * - Hold, func and bist
     - +0.262 / +0.166 / +0.086
     - +0.262 / +0.166 / +0.085
   * - Hold, shift
     - +0.262 / +0.144 / +0.063
     - +0.262 / +0.150 / +0.067
   * - Power (mW)
     - 94.49
     - 94.50
   * - IR drop VDD / VSS (%)
     - 0.451 / 0.372
     - 0.451 / 0.372
   * - Wire (m)
     - 7.0345
     - 7.0558
   * - Spare cells free; farthest instance from a group with a free cell
     - 700; 178 um
     - 669; 178 um (430 um from a free a21oi, 427 from a free inv, 277 from a free mux2)
   * - Cells (synthesis)
     - 59,389
     - 59,541 (patched copy; the changed netlist keeps the release's cells)

The worst setup end (the functional reset's recovery at port 3's capture
register) and the worst hold end (the SPI acknowledge synchronizer in shift
mode) are not on a touched net; they moved by 9 ps and 4 ps. The cause was not
traced; coupling of the new wires to their untouched neighbours in the
sign-off's extraction is the likely one.

The run took 9,992 seconds (2 hours 47 minutes) after its restart, much of it
in the single-threaded extra DRC rules of each of the two sign-offs. The
change's hand-off views are recorded in ``runs/handoff-1.1.rst``.
