so-12: release 2.2
==================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of design commit
bffa18e, with ``build/`` linked to an empty folder. It synthesized release
2.2 (61,517 cells, 16,336 registers, 53.0% of the fixed core at the start),
laid it out with the settings of ``runs/gr-06.rst``, filled and merged the
GDS, and ran the sign-off command, the project's own checks and each check on
its bad input. The layout equals trial W of gr-06 byte for byte up to the
reference stage.

Verdict: **SIGNOFF OPEN lippe_irt: 28 passed; open: routing, goals**. No check failed.
``routing`` fails only its ``top_layer`` item, the ``tool:`` row (tried again
with the sign-off command 1.6d: "56 nets above Metal5: bist_done on TopMetal2
at 1853.000 105.000 um, ...", the bond pads), and ``goals`` only the die goal,
both listed in ``tb/pending``. Faults 18 of 18 (each mend taken back, the
three cases of release 2.2's cut-through mends among them, and change 2's
clear with each of its ten faults fail their runs of the extra testbench),
and record wrote the run's 16 figures to ``runs/signoff.csv``. ``make
signoff`` then exited with 1 because the project's overflow check failed on
its two listed tracks; every other own check passed, and every check failed
on its bad input.

DRC took 6,032 s of the sign-off command (3 of 3; 1,014 Pad.fR markers inside
the pad cells noted and not counted). LVS 25 of 25, slack 63 of 63,
electrical 28 of 28, clocks 45 of 45, crossings 16 of 16, equivalence 6 of 6,
gatesim 20 of 20, coverage 3 of 3 (lines 94.9%, branches 92.9% by the
locked bench alone), mutants 2 of 2 (28 of 30 and 17 of 20), IR 2 of 2,
power 4 of 4 (95.75 mW). Release 2.2's netlist drew one new mutant in the
control set, which survived: in ``cell_release``, ``pick`` inverted as the
condition under which ``dec`` is loaded. It leaves the release count at 1
for every request, which differs only for a frame that two or three ports
refused, and no run made two ports refuse one frame. The other survivors are
release 2.0's (``tb/README.rst``).

The worst path of each kind, from the sign-off's timing of every mode and
corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func and bist, slow
     - +0.607
     - ``u_rmii_tx0.txd[1]`` to ``p0_txd[1]``, the transmit window
   * - setup, shift, slow
     - +0.281
     - ``u_cycle_timer.sync_cycle`` to ``sync_cycle``, the output's budget in
       shift mode
   * - hold, fast, every mode
     - +0.041
     - ``u_mbist.op_data[25]`` to ``u_fbank3.u_macro/A_BIST_DIN[25]``
   * - hold, slow
     - +0.272
     - ``u_schedule_west.sram_din[50]`` to ``u_sched0.u_macro/A_DIN[50]``
   * - recovery, slow
     - +0.991
     - the SPI arm flag to ``u_spi_slave.shift_in[0]``, within its 5 ns bound
   * - removal, fast
     - +0.279
     - ``func_reset_q`` to port 2's capture registers

The project's checks on the views (``build/checks/logs``)::

    PASS scan_shift: shift cycles/registers per chain 4084/4084, 4084/4084, 4084/4084, 4084/4084
    PASS bist_netlist: all eight SRAMs pass, bist_done after 41131 cycles with bist_fail 0
    PASS reset_x: every output known from cycle 256 after reset through 4000 random cycles
    PASS insertion_delay: 2.775 ns from the clk pad to the latest register clock pin (at most 3.5 ns)
    PASS port_skew: largest distance from the mean per port (ps): port0 2, port1 6, port2 71, port3 7
    PASS em: worst supply segment at 25.0% of the DC limit (Metal1, VDD), 0 segments above 70%
    PASS decap_share: decap fills 63.6% of the free core row area (at least 60%)
    PASS spares: 100 groups, 0.84% of instances, 0 loose inputs, farthest instance 184 um from a group
    check_floorplan: 0 failures
    route_overflow: 12_reference.log: global route 1 ends with 2 tracks of overflow
    PASS spi_release: every release path from the arm flag to the bit counter and shift register bounded by 5.0 ns

.. list-table:: Release 2.1 (so-11) against release 2.2 (so-12)
   :header-rows: 1

   * - Figure
     - so-11
     - so-12
   * - Synthesized cells / registers
     - 61,443 / 16,304
     - 61,517 / 16,336
   * - Starting utilization
     - 52.9%
     - 53.0%
   * - Setup, func and bist, slow / typ / fast (ns)
     - +0.607 / +0.553 / +0.562
     - +0.607 / +0.536 / +0.543
   * - Setup, shift, slow / typ / fast (ns)
     - +0.979 / +3.971 / +5.527
     - +0.281 / +3.552 / +5.294
   * - Hold, slow / typ / fast (ns)
     - +0.271 / +0.153 / +0.068
     - +0.272 / +0.122 / +0.041
   * - Recovery (slow) / removal (fast) (ns)
     - +1.350 / +0.281
     - +0.991 / +0.279
   * - RMII receive setup slow / hold fast (ns)
     - +2.641 / +2.866
     - +2.741 / +2.870
   * - RMII transmit setup slow / fast, hold slow / fast (ns)
     - +0.607 / +0.562, +0.533 / +1.395
     - +0.607 / +0.543, +0.641 / +1.429
   * - SPI MOSI setup / MISO hold, fast (ns)
     - +1.745 / +2.218
     - +1.614 / +2.097
   * - Power of the workload
     - 94.4 mW
     - 95.8 mW
   * - Static IR drop VDD / VSS
     - 0.41% / 0.35%
     - 0.43% / 0.35%
   * - Core clock insertion delay
     - 2.455 ns
     - 2.775 ns
   * - EM, worst segment
     - 26.1% (Metal1, VSS)
     - 25.0% (Metal1, VDD)
   * - Decap / spares
     - 63.1% / 100 groups, 183 um
     - 63.6% / 100 groups, 184 um
   * - Scan chains
     - 4,076 each
     - 4,084 each
   * - Global route overflow (global-route stage / reference stage)
     - 0, 0 / 1, 0
     - 0, 0 / 2, 0
   * - DRC / LVS
     - 3 of 3 / 25 of 25
     - 3 of 3 / 25 of 25

Nothing failed unexplained and nothing was skipped. The sign-off command ran
the extra testbench in its coverage, mutant and fault checks only; ``make
bench-extra-netlist`` ran it on this run's final netlist (``runs/gl-01.rst``).
