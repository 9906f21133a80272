so-08: release 2.0 from a clean checkout
========================================

so-08 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of design
commit 0821f05 with an empty ``build/`` linked outside the checkout, from
16:57 to 20:31 UTC. A CI run of the same commit ran beside it during its
first 25 minutes (synthesis, layout and fill), and nothing else. It builds
release 2.0 from the RTL (change 1 folded in), on release 1.0's square
outline, signs it off, writes ``runs/signoff.csv`` from this run's figures,
and runs the project's checks and each on its bad input.

Verdict as printed
------------------

::

    SIGNOFF OPEN lippe_irt (not signed off): 27 passed; open: routing, goals;
      not applicable: frozen, rebuilt, levels, faults, record
    checks: all passed
    checks-fail: every check failed on its bad input

The two open items are rows of ``tb/pending``: ``routing:top_layer``, the
``tool:`` row (56 nets above Metal5, each a signal port's bond pad on
TopMetal2; router violations none), and ``goals:die_area_um2``, the missed die
goal (8.9626e+06 against at most 7.618e+06). Record wrote its 16 figures to
``runs/signoff.csv`` and compared none, as ``--record`` does. DRC 3 of 3 took
9,635 s; LVS 25 of 25, slack 63 of 63, electrical 28 of 28, gatesim 20 of 20,
ir 2 of 2, mutants 28 of 30 and 18 of 20 with the same four survivors as
release 1.x. The whole run took 213 minutes.

Own checks on the release's views (``build/checks/logs``): scan shift
4,004/4,004/4,004/4,003, BIST 41,131 cycles with ``bist_fail`` 0, reset X
from cycle 256, insertion delay 2.529 ns, port skew 0 ps at the RMII ports,
EM 24.6% (Metal1, VDD), decap 63.1%, spares 100 groups at 0.88% with the
farthest instance 180 um away, signal layers clean, and global route overflow
0 in all four routes of the global-route and reference stages.

The final DEF (sha256 143fdd28da2a703b...) is byte for byte that of the
development build on which so-try ran, so the layout repeats at 8 threads.

Before and after
----------------

Release 1.1 is so-07's change 1 (its figures as that run's record gives
them, and release 1.0's where the change kept them); release 2.0 is so-08.
Slack in ns, slow / typical / fast, from the sign-off's timing with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (so-07)
     - Release 2.0 (so-08)
   * - Die (um)
     - 2,993.76 square, 8,962,599 um2
     - 2,993.76 square, 8,962,599 um2
   * - Core (um)
     - 2,268.00 square
     - 2,268.00 square
   * - Starting / placed utilization
     - 52.3% / not in its record
     - 52.3% / 59.5% (floorplan check)
   * - Setup, func and bist
     - +0.303 / +0.514 / +0.521
     - +0.700 / +0.605 / +0.592
   * - Setup, shift
     - +0.890 / +3.906 / +5.476
     - +0.827 / +3.942 / +5.530
   * - Hold, func and bist
     - +0.262 / +0.166 / +0.087
     - +0.245 / +0.147 / +0.062
   * - Hold, shift
     - +0.262 / +0.149 / +0.066
     - +0.216 / +0.113 / +0.056
   * - Worst setup end
     - recovery of the functional reset at port 3's capture register, +0.303 (slow)
     - transmit pin ``p1_txd[0]``, +0.592 (fast); core registers +1.079 (slow)
   * - Reset at the capture registers, recovery / removal (worst)
     - +0.303 (slow) / not in its record
     - +5.700 (slow) / +0.345 (fast)
   * - RMII receive setup (slow) / hold (fast)
     - +2.70 / +2.88 (so-04)
     - +2.709 / +2.869
   * - RMII transmit setup / hold, slow and fast
     - +0.57 / +0.61 and +0.52 / +1.45 (so-04)
     - +0.700 / +0.482 and +0.592 / +1.341
   * - Power (mW)
     - 94.50
     - 94.61
   * - IR drop VDD / VSS (%)
     - 0.451 / 0.372
     - 0.48 / 0.35
   * - EM, worst segment
     - 22.5% (Metal1, VDD)
     - 24.6% (Metal1, VDD)
   * - Wire (m)
     - 7.0575
     - 6.9598
   * - Global route overflow
     - 0
     - 0 in all four routes
   * - Decap
     - 63.7%
     - 63.1%
   * - Spares
     - 100 groups; 669 free, farthest 178 um
     - 100 groups, 0.88%, farthest 180 um
   * - Core clock insertion delay
     - 2.566 ns
     - 2.529 ns
   * - Cells (sign-off size check)
     - 59,541 (patched copy)
     - 59,541

The transmit window at the pads
-------------------------------

The transmit registers, the reference dividers and their delay cells stand
in front of their pads, on the same pad positions as release 1.x, since the
outline is the same. The PHY samples within 2 ns to 7 ns after the
reference edge at the pins; the data changes at (``func``, every port):

- slow: 2.482 ns to 6.300 ns (margins +0.482 and +0.700 ns)
- typical: 3.023 ns to 6.395 ns (+1.023 and +0.605 ns)
- fast: 3.341 ns to 6.408 ns (+1.341 and +0.592 ns)

Release 1.0 (so-04) had +0.57 / +0.52 ns of setup and +0.61 / +1.45 ns of
hold at the slow and fast corners.

Reset removal and recovery at the capture registers
---------------------------------------------------

The reference stage measured the removal slack of the functional reset at
each port's capture registers before adding any delay: +1.301, +1.425,
+0.319 and +1.224 ns at the slow corner for ports 0 to 3, and added one
delay cell on port 2 (0.319 ns is short of the 0.35 ns margin). Release 1.x
added eight on every port. In sign-off the capture registers' removal slack
is +1.158 ns (slow), +0.642 ns (typical) and +0.345 ns (fast), at port 3, and their recovery slack +5.700 ns at the slow corner; release 1.x's worst setup
end, that recovery at port 3, was +0.310 ns.
