so-11: release 2.1
==================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit
5326783, with ``build/`` linked to an empty folder. It synthesized release
2.1 (61,443 cells, 16,304 registers, 52.9% of the fixed core at the start),
laid it out with the settings of ``runs/gr-05.rst``, filled and merged the
GDS, and ran the sign-off command, the project's own checks and each check on
its bad input. The layout equals trial G of gr-05 byte for byte up to the
reference stage.

Verdict: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. No check failed.
``routing`` fails only its ``top_layer`` item, the ``tool:`` row, and
``goals`` only the die goal, both listed in ``tb/pending``. Faults 15 of 15
(each mend taken back and change 2's clear with each of its ten faults fail
their runs of the extra testbench), and record wrote the run's 16 figures to
``runs/signoff.csv``. ``make signoff`` then exited with 1 because the
project's overflow check failed on its one listed track; every other own check
passed, and every check failed on its bad input.

The sign-off command ran 125 minutes, most of them in DRC (3 of 3, done at
7,252 s; 1,014 Pad.fR markers inside the pad cells noted and not counted). LVS 25 of 25, slack 63 of 63,
electrical 28 of 28, clocks 45 of 45, crossings 16 of 16, equivalence 6 of 6,
gatesim 20 of 20, coverage 3 of 3 (lines 94.9%, branches 92.9% by the
locked bench alone), mutants 28 of 30 and 18 of 20 with the four survivors of
release 2.0 (``tb/README.rst``), IR 2 of 2, power 4 of 4 (94.35 mW). The
sign-off's slowest recovery path is the SPI arm flag's release to
``shift_in[0]``, +1.350 ns against its 5 ns bound at the slow corner; on
release 2.0's database the same bound missed by 0.733 ns.

The project's checks on the views (``build/checks/logs``)::

    PASS scan_shift: shift cycles/registers per chain 4076/4076, 4076/4076, 4076/4076, 4076/4076
    PASS bist_netlist: all eight SRAMs pass, bist_done after 41131 cycles with bist_fail 0
    PASS reset_x: every output known from cycle 256 after reset through 4000 random cycles
    PASS insertion_delay: 2.455 ns from the clk pad to the latest register clock pin (at most 3.5 ns)
    PASS em: worst supply segment at 26.1% of the DC limit (Metal1, VSS), 0 segments above 70%
    PASS decap_share: decap fills 63.1% of the free core row area (at least 60%)
    PASS spares: 100 groups, 0.87% of instances, 0 loose inputs, farthest instance 183 um from a group
    check_floorplan: 0 failures
    route_overflow: 12_reference.log: global route 1 ends with 1 tracks of overflow
    PASS spi_release: every release path from the arm flag to the bit counter and shift register bounded by 5.0 ns

.. list-table:: Release 2.0 (so-08) against release 2.1 (so-11)
   :header-rows: 1

   * - Figure
     - so-08
     - so-11
   * - Synthesized cells / registers
     - 59,569 / 16,015
     - 61,443 / 16,304
   * - Starting utilization
     - 52.3%
     - 52.9%
   * - Setup, func and bist, slow / typ / fast (ns)
     - +0.700 / +0.605 / +0.592
     - +0.607 / +0.553 / +0.562
   * - Setup, shift, slow / typ / fast (ns)
     - +0.827 / +3.942 / +5.530
     - +0.979 / +3.971 / +5.527
   * - Hold, slow / typ / fast (ns)
     - +0.245 / +0.147 / +0.062
     - +0.271 / +0.153 / +0.068
   * - Recovery (slow) / removal (fast) (ns)
     - +1.683 / +0.345
     - +1.350 / +0.281
   * - RMII receive setup slow / hold fast (ns)
     - +2.709 / +2.869
     - +2.641 / +2.866
   * - RMII transmit setup slow / fast, hold slow / fast (ns)
     - +0.700 / +0.592, +0.482 / +1.341
     - +0.607 / +0.562, +0.533 / +1.395
   * - SPI arm flag release within 5 ns (slow)
     - not bounded (10 ns core to SCK)
     - +1.350
   * - Power of the workload
     - 94.6 mW
     - 94.4 mW
   * - Static IR drop VDD / VSS
     - 0.48% / 0.35%
     - 0.41% / 0.35%
   * - Core clock insertion delay
     - 2.529 ns
     - 2.455 ns
   * - EM, worst segment
     - 24.6% (Metal1, VDD)
     - 26.1% (Metal1, VSS)
   * - Decap / spares
     - 63.1% / 100 groups, 180 um
     - 63.1% / 100 groups, 183 um
   * - Scan chains
     - 4,004 / 4,004 / 4,004 / 4,003
     - 4,076 each
   * - Global route overflow (global-route stage / reference stage)
     - 0, 0 / 0, 0
     - 0, 0 / 1, 0
   * - DRC / LVS
     - 3 of 3 / 25 of 25
     - 3 of 3 / 25 of 25

Nothing failed unexplained and nothing was skipped. The extra testbench ran
in the coverage, mutant and fault checks only; the sign-off command's bench
and gate-level checks run the locked testbench alone.

