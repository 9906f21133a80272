so-02: release sign-off from a clean checkout
=============================================

``make signoff`` ran in a fresh clone with an empty ``build/`` (a link to a new
folder outside the checkout), at commit 7592ea0, with 8 threads in every
layout stage and ``-j 8`` for the sign-off command. It took 64 minutes:
synthesis, every layout stage to the merged GDS with seal ring and fill, the
sign-off command in every mode and corner, the project's own checks with their
logs, and each own check on its bad input. While it ran, the checkout was
moved forward to 4cdd7bc, whose commits change only documents, the pending
list and ``runs/signoff.csv``; the layout reads none of them, and the final
DEF and netlist are byte for byte those of the working build at 7592ea0.
``runs/signoff.csv`` was written by ``signoff run --record`` on those working
views, so the record check compared the same figures.

Verdicts as printed::

    SIGNOFF FAIL lippe_irt (not signed off): 28 passed; failed: drc; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    FAIL  drc          3 of 5 items passed, 3164 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    OPEN  routing      5 of 6 items passed, 1233 s
            fail top_layer: 56 nets above Metal5: bist_done on TopMetal2 ... [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    checks: failed: build/checks/logs/port_skew.log
    checks-fail: every check failed on its bad input

Every other check passed: lock, design, size, structure, bench, placement,
equiv, crossings, antenna, parasitics, grid, electrical (28 of 28),
corners, slack (63 of 63), coverage, exceptions, clocks (45 of 45),
constrained, sdc (30 of 30), power, macros, rtl, gatesim (18 of 18), ir,
mutants, lvs (25 of 25), goals.

Two faults, answered after the run
----------------------------------

The global Activ and GatPoly densities fell to 34.9% and 14.6% (the fill
script's own report), from 36.2% and 16.0% in so-01, because the centre
channel has no rows since gr-01 and counts with fill alone. The fill pattern
grew within the fill rules (commit ec86ad1), which gave 35.2% and 15.9% on
the same database. Run so-02b judges the refilled GDS by DRC alone; the DEF
and netlist are unchanged, so no other check moves.

The port skew check looked for each port's capture registers on its
reference, which no longer clocks them since the references moved to output
pads. With the check reading the capture clock (ec86ad1), it passes on
so-02's views: port registers within 20 ps of their group's mean, transmit
registers 836 ps to 1,022 ps after their divider, each from its own edge.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - so-01
     - so-02
   * - Setup, func and bist, slow / typ / fast (ns)
     - +0.588 / +0.526 / +0.541
     - +0.380 / +0.497 / +0.510
   * - Setup, shift, slow / typ / fast (ns)
     - +1.009 / +3.978 / +5.529
     - +0.814 / +3.852 / +5.458
   * - Hold, func and bist, slow / typ / fast (ns)
     - +0.290 / +0.191 / +0.079
     - +0.254 / +0.164 / +0.082
   * - Hold, shift, slow / typ / fast (ns)
     - +0.290 / +0.167 / +0.079
     - +0.247 / +0.119 / +0.042
   * - RMII receive setup (slow) / hold (fast) (ns)
     - +4.91 / not listed
     - +2.72 / +2.88
   * - RMII transmit setup and hold, slow / fast (ns)
     - +0.59, +0.19 / +0.54, +1.22
     - +0.55, +0.59 / +0.51, +1.42
   * - Electrical
     - 4 reference pad pins at 10.39 pF
     - 28 of 28
   * - Insertion delay, own check (ns)
     - 2.433
     - 2.566
   * - IR drop VDD / VSS, power
     - 0.36% / 0.31%, 111.35 mW
     - 0.38% / 0.31%, 94.52 mW
   * - EM, worst segment, own check
     - 37.5% (Metal1, VDD)
     - 33.8% (Metal1, VSS)
   * - Decap / spares, own checks
     - 63.1% / 0.87%, 171 um
     - 63.7% / 0.86%, 178 um
   * - Scan shift / BIST on the final netlist
     - pass / pass, 41,131 cycles
     - pass (4,004/4,004/4,004/4,003) / pass, 41,131 cycles
   * - Cells (synthesis), die area
     - 59,402, 8,962,599 um2
     - 59,389, 8,962,599 um2
   * - Wire length, LVS
     - 6.69 m, 26 of 26
     - 7.04 m, 25 of 25
   * - Global route over the adjusted capacity
     - 247 tracks on 213 edges
     - 1 track on 1 edge (none over the real tracks)
   * - Mutants
     - 26/30, 14/20
     - 28/30, 17/20

The setup at the slow corner is a recovery check: the functional reset's
release at port 3's capture registers (+0.380 ns). Hold at the fast corner in
shift is a scan hop (+0.042 ns). Not run here: the protocol models
(``make model``), which are outside the sign-off.

so-02b
------

``signoff run signoff/lippe_irt.toml --only drc -j 12`` on the clean
checkout at ec86ad1, after ``make build/layout/final.gds`` redid only the GDS
merge and fill (final DEF sha256 8f22da38..., unchanged). The density deck
reported no marker: AFil.g and GFil.g pass on the refilled GDS.
The whole DRC passed on the refilled GDS::

    PASS  drc          3 of 3 items passed, 2784 s
            note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

With so-02b, every check of the sign-off command passes on the release database but the
top_layer item, which stays open as a limit of the command (its stand-in passes).
LVS and the other layout checks were not run again on the refilled GDS: only
the fill shapes changed, and they join no net.
