so-13: release 2.3
==================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit
103293e, with ``build/`` linked to an empty folder. It synthesized release
2.3 (61,273 cells, 16,312 registers, 52.9% of the fixed core at the start),
laid it out with the settings of ``runs/gr-07.rst``, filled and merged the
GDS, and ran the sign-off command, the project's own checks and each check on
its bad input. The layout equals trial MZ3 of gr-07 up to detailed routing
(the same overflow, slack and router result at each stage).

Verdict: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. No check failed.
``routing`` fails only its ``top_layer`` item, the ``tool:`` row (tried again
with the sign-off command 1.6d: "56 nets above Metal5: bist_done on TopMetal2
at 1853.000 105.000 um, ...", the bond pads), and ``goals`` only the die goal,
both listed in ``tb/pending``. Faults 19 of 19 (each mend taken back, the new
``late_start_restored`` among them, and change 2's clear with each of its
ten faults fail their runs of the extra testbench), and record wrote the
run's 16 figures to ``runs/signoff.csv``. ``make signoff`` then exited with 1
because the project's overflow check failed on its listed track; every other
own check passed, and every check failed on its bad input.

DRC took 5,526 s of the sign-off command (3 of 3; 1,014 Pad.fR markers inside
the pad cells noted and not counted). LVS 25 of 25, slack 63 of 63,
electrical 28 of 28, clocks 45 of 45, crossings 16 of 16, equivalence 6 of 6,
gatesim 20 of 20, coverage 3 of 3 (lines 95.1%, branches 93.2% by the
locked bench alone), mutants 2 of 2 (28 of 30 and 18 of 20, release 2.0's
four survivors), IR 2 of 2, power 4 of 4 (95.77 mW).

The worst path of each kind, from the sign-off's timing of every mode and
corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func and bist, slow
     - +0.678
     - ``u_rmii_tx3.txd[1]`` to ``p3_txd[1]``, the transmit window
   * - setup, func and bist, typical and fast
     - +0.603
     - ``u_rmii_tx3.txd[1]`` to ``p3_txd[1]``
   * - setup, shift, slow
     - +0.833
     - ``u_cycle_timer.sync_cycle`` to ``sync_cycle``, the output's budget in
       shift mode
   * - hold, fast, every mode
     - +0.081
     - ``u_address_table`` entry 5 ``address[19]`` to entry 14's scan data
       input
   * - hold, slow
     - +0.240
     - ``u_address_table`` entry 9 ``address[12]`` to entry 22's scan data
       input
   * - recovery, slow
     - +0.551
     - ``func_reset_q`` to ``u_cycle_timer.sync_red``
   * - removal, fast
     - +0.253
     - ``func_reset_q`` to port 1's capture registers

The project's checks on the views (``build/checks/logs``)::

    PASS scan_shift: shift cycles/registers per chain 4078/4078, 4078/4078, 4078/4078, 4078/4078
    PASS bist_netlist: all eight SRAMs pass, bist_done after 41131 cycles with bist_fail 0
    PASS reset_x: every output known from cycle 256 after reset through 4000 random cycles
    PASS insertion_delay: 2.427 ns from the clk pad to the latest register clock pin (at most 3.5 ns)
    PASS port_skew: largest distance from the mean per port (ps): port0 17, port1 4, port2 17, port3 17
    PASS em: worst supply segment at 21.1% of the DC limit (Metal1, VSS), 0 segments above 70%
    PASS decap_share: decap fills 63.5% of the free core row area (at least 60%)
    PASS spares: 100 groups, 0.84% of instances, 0 loose inputs, farthest instance 179 um from a group
    check_floorplan: 0 failures
    route_overflow: 12_reference.log: global route 2 ends with 1 tracks of overflow
    PASS spi_release: every release path from the arm flag to the bit counter and shift register bounded by 5.0 ns

.. list-table:: Release 2.2 (so-12) against release 2.3 (so-13)
   :header-rows: 1

   * - Figure
     - so-12
     - so-13
   * - Synthesized cells / registers
     - 61,517 / 16,336
     - 61,273 / 16,312
   * - Starting utilization
     - 53.0%
     - 52.9%
   * - Setup, func and bist, slow / typ / fast (ns)
     - +0.607 / +0.536 / +0.543
     - +0.678 / +0.603 / +0.603
   * - Setup, shift, slow / typ / fast (ns)
     - +0.281 / +3.552 / +5.294
     - +0.833 / +3.949 / +5.559
   * - Hold, slow / typ / fast (ns)
     - +0.272 / +0.122 / +0.041
     - +0.240 / +0.157 / +0.081
   * - Recovery (slow) / removal (fast) (ns)
     - +0.991 / +0.279
     - +0.551 / +0.253
   * - RMII receive setup slow / hold fast (ns)
     - +2.741 / +2.870
     - +2.691 / +2.803
   * - RMII transmit setup slow / fast, hold slow / fast (ns)
     - +0.607 / +0.543, +0.641 / +1.429
     - +0.678 / +0.603, +0.446 / +1.364
   * - SPI MOSI setup / MISO hold, fast (ns)
     - +1.614 / +2.097
     - +1.627 / +2.211
   * - Power of the workload
     - 95.8 mW
     - 95.8 mW
   * - Static IR drop VDD / VSS
     - 0.43% / 0.35%
     - 0.49% / 0.34%
   * - Core clock insertion delay
     - 2.775 ns
     - 2.427 ns
   * - EM, worst segment
     - 25.0% (Metal1, VDD)
     - 21.1% (Metal1, VSS)
   * - Decap / spares
     - 63.6% / 100 groups, 184 um
     - 63.5% / 100 groups, 179 um
   * - Scan chains
     - 4,084 each
     - 4,078 each
   * - Global route overflow (global-route stage / reference stage)
     - 0, 0 / 2, 0
     - 0, 1 / 0, 1
   * - DRC / LVS
     - 3 of 3 / 25 of 25
     - 3 of 3 / 25 of 25

Recovery fell from +0.991 to +0.551 ns. The worst recovery path is now the
release of the cycle timer's ``sync_red``, a register on the falling core
clock edge, from ``func_reset_q``; the SPI arm flag's release, release 2.2's
worst, has +0.905 ns. Nothing failed unexplained and nothing was skipped.
The sign-off command ran the extra testbench in its coverage, mutant and
fault checks only; ``make bench-extra-netlist`` ran it on this run's final
netlist (``runs/gl-02.rst``).
