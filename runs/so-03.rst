so-03 and so-04: sign-off from a clean checkout with zero overflow
==================================================================

Both runs are ``make signoff`` in a fresh clone with an empty ``build/`` (a
link to a new folder outside the checkout), with 8 threads in every layout
stage and ``-j 8`` for the sign-off command: synthesis, every layout stage to
the merged GDS with seal ring and fill, the sign-off command in every mode and
corner, the project's own checks with their logs, and each own check on its
bad input.

- so-03 ran at commit 7fd4615, the first commit with the narrower rail stacks
  of gr-02, in 56 minutes.
- so-04 ran at commit 932e897, which adds the free-list step of the reset
  run to the testbench and changes nothing that the layout reads, in
  58 minutes. It is the release run. Its final DEF and netlist are
  byte for byte those of so-03 (final DEF sha256 098c6202..., netlist c6608330...).

Verdicts as printed
-------------------

so-04::

    SIGNOFF OPEN lippe_irt (not signed off): 29 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    OPEN  routing      5 of 6 items passed, 775 s
            fail top_layer: 56 nets above Metal5: bist_done on TopMetal2 ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2835 s
            note: not counted: 1014 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
    PASS  lvs          25 of 25 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  record       18 of 18 items passed, 0 s
    checks: all passed
    checks-fail: every check failed on its bad input

Every other check passed: lock, design, size, structure, bench, placement,
equiv, crossings, antenna, parasitics, grid, electrical (28 of 28), corners,
slack (63 of 63), coverage, exceptions, clocks (45 of 45), constrained, sdc
(30 of 30), power, macros, rtl, gatesim (18 of 18), ir and goals. The record
check compared the figures with ``runs/signoff.csv`` as written from so-02's
views; every figure lay within its 2%. The file was then written again by
``signoff run signoff/lippe_irt.toml --record`` with the checks bench, size,
placement, routing, power, slack and rtl on so-04's views in its checkout.

so-03 printed the same verdict, with the mutant check at 28 of 30 and 17 of
20. In both runs every own check passed and every own check failed on its bad
input. The only item open is top_layer, whose row in ``signoff/pending``
starts with 'tool:'. The sign-off command counts the 56 bond pads of the
signal ports on TopMetal2 as signal shapes above Metal5. Its stand-in, ``make
check-signal-layers``, passed: no routed signal wire lies above Metal5.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - so-01
     - so-02
     - so-04
   * - Setup, func and bist, slow / typ / fast (ns)
     - +0.588 / +0.526 / +0.541
     - +0.380 / +0.497 / +0.510
     - +0.310 / +0.514 / +0.521
   * - Setup, shift, slow / typ / fast (ns)
     - +1.009 / +3.978 / +5.529
     - +0.814 / +3.852 / +5.458
     - +0.890 / +3.907 / +5.476
   * - Hold, func and bist, slow / typ / fast (ns)
     - +0.290 / +0.191 / +0.079
     - +0.254 / +0.164 / +0.082
     - +0.262 / +0.166 / +0.086
   * - Hold, shift, slow / typ / fast (ns)
     - +0.290 / +0.167 / +0.079
     - +0.247 / +0.119 / +0.042
     - +0.262 / +0.144 / +0.063
   * - RMII receive setup (slow) / hold (fast) (ns)
     - +4.91 / not listed
     - +2.72 / +2.88
     - +2.70 / +2.88
   * - RMII transmit setup and hold, slow / fast (ns)
     - +0.59, +0.19 / +0.54, +1.22
     - +0.55, +0.59 / +0.51, +1.42
     - +0.57, +0.61 / +0.52, +1.45
   * - Electrical
     - 4 reference pad pins at 10.39 pF
     - 28 of 28
     - 28 of 28
   * - Insertion delay, own check (ns)
     - 2.433
     - 2.566
     - 2.566
   * - IR drop VDD / VSS, power
     - 0.36% / 0.31%, 111.35 mW
     - 0.38% / 0.31%, 94.52 mW
     - 0.45% / 0.37%, 94.49 mW
   * - EM, worst segment, own check
     - 37.5% (Metal1, VDD)
     - 33.8% (Metal1, VSS)
     - 22.5% (Metal1, VDD)
   * - Decap / spares, own checks
     - 63.1% / 0.87%, 171 um
     - 63.7% / 0.86%, 178 um
     - 63.7% / 0.86%, 178 um
   * - Scan shift / BIST on the final netlist
     - pass / pass, 41,131 cycles
     - pass / pass, 41,131 cycles
     - pass (4,004/4,004/4,004/4,003) / pass, 41,131 cycles
   * - Cells (synthesis), die area
     - 59,402, 8,962,599 um2
     - 59,389, 8,962,599 um2
     - 59,389, 8,962,599 um2
   * - Wire length, LVS
     - 6.69 m, 26 of 26
     - 7.04 m, 25 of 25
     - 7.03 m, 25 of 25
   * - DRC
     - clean
     - 2 density rules failed (passed in so-02b)
     - 3 of 3, no marker counted
   * - Global route over the adjusted capacity
     - 247 tracks on 213 edges
     - 1 track on 1 edge
     - 0, in both global routes of the stage and in the reference stage
   * - Mutants
     - 26/30, 14/20
     - 28/30, 17/20
     - 28/30, 18/20

The worst setup at the slow corner is a recovery check, the functional reset's
release at port 3's capture registers (+0.310 ns, +0.380 in so-02). Hold at
the fast corner in shift is a scan hop (+0.063 ns). The EM figure moved
with the narrower rail stacks, from 33.8% on VSS to 22.5% on VDD. Its cause
was not analysed. Receive figures are the worst
capture register of the four ports from the sign-off timing tables, transmit
figures the sign-off command's output setup and hold items.

Not run here: the protocol models (``make model``), which are outside the
sign-off, and the hand-off views, which ``make handoff RUN=so-04`` builds
after the run.
