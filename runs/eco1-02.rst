eco1-02: change 1 keeps the clock trunks' spacing
==================================================

The clock tree's trunk nets carry a non-default rule (``CTS_NDR_0``) with
twice the library's spacing on Metal2 to Metal5. After so-06 the change's
wiring was measured against it with ``eco/neighbours.py``, because the worst
setup path of the release (the reset recovery check at port 3's receive
capture register) had moved by 9 ps although no net of the change lies on it.

Cause
-----

The path's launch clock passes ``clknet_7_10__f__001303_``, whose wiring the
change did not touch. In so-06 the extracted load on that net rose from
119.08 fF to 130.75 fF, and the launch edge at ``func_reset_q`` came 10 ps
later (12.5322 to 12.5423 ns at the slow corner), which is the whole move.
Two rerouted nets run beside the trunk::

    $ eco/neighbours.py --base <so-06>/layout/final.def --changed <so-06>/eco1/layout/final.def clknet_7_10__f__001303_
    clknet_7_10__f__001303_ (unchanged, 21 segments): 289.9 um of changed wires within 1.0 um:
      _037669_ 187.2 um, _038146_ 94.1 um, eco1_counter17_next 8.6 um

Part of that ran on the neighbouring Metal5 track, inside the rule's spacing::

    $ eco/neighbours.py --base ... --changed ... --rule-spacing
    _037669_ runs 27.8 um on Metal5 inside the spacing of clknet_7_10__f__001303_ (CTS_NDR_0)
    _038146_ runs 0.5 um on Metal5 inside the spacing of clknet_7_10__f__001303_ (CTS_NDR_0)
    eco1_counter17_next runs 8.6 um on Metal5 inside the spacing of clknet_7_10__f__001303_ (CTS_NDR_0)
    neighbours: 37.0 um of changed wires inside the spacing of 40 nets with a non-default rule

The router keeps a rule's spacing around the net that it routes. The stage
holds every untouched net, the trunks included, so the new wires got only the
library's spacing from them. The sign-off command does not judge the rule's
spacing ("nets with a non-default rule were held to the LEF's spacing, not to
that rule's"), so so-06 passed with it.

Fix
---

The stage now gives the touched nets the trunks' rule while it routes them
and clears it afterwards, so that the new wires keep the rule's spacing from
every neighbour. ``make eco1-check-trunk-spacing`` runs the measure above on
the change's DEF among the change's checks, and ``eco1-checks-fail`` shows it
failing on a copy with one wire placed just inside a trunk's spacing.

Result in development (``make eco1`` at commit 2eee139, same start database
as so-06):

.. list-table::
   :header-rows: 1

   * - Figure
     - so-06
     - eco1-02
   * - Spares used, nets rerouted
     - 31 in 13 groups, 118
     - the same cells and nets
   * - Wire added
     - 21,277 um
     - 23,016 um
   * - Changed wire inside a trunk's spacing
     - 37.0 um
     - 0
   * - Changed wire within 1 um of ``clknet_7_10__f``
     - 289.9 um
     - 275.0 um, none on the next track
   * - Load of ``clknet_7_10__f`` (slow, extracted; release 119.08 fF)
     - 130.75 fF
     - 127.77 fF
   * - Least setup slack at a changed bit (stage, slow)
     - 2.980 ns (counter 15)
     - 3.251 ns (counter 14)
   * - Metal fill shapes removed and added
     - 25,659 and 24,175
     - 34,278 and 31,748
   * - func setup, slow (sign-off report's worst path)
     - +0.301 ns
     - +0.303 ns

A development sign-off of this database (eco-so3) passed lock, design, size,
structure, placement, bench (14 of 14, with the bench before commit ff89257),
antenna, grid, equiv, crossings, parasitics, electrical (28 of 28), corners,
slack (63 of 63), frozen (7 of 7), coverage, exceptions, clocks, constrained,
sdc, power, macros, ir, lvs (25 of 25), rtl and gatesim (20 of 20); routing
was open on its tool row alone, with no router violation. drc and mutants had
not finished when the machine's out-of-memory killer ended the run, because a
second sign-off had been started beside it by mistake. Both are judged in the
release run.
