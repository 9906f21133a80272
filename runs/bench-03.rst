bench-03: line rate in both directions
======================================

The reference model's line-rate figure counts, for each port, the receive
pairs of back-to-back stimulus frames and the transmit pairs of frames that
had no reason to wait, and prints the slowest direction. Until the model of
this run, a transmit pair was counted only when it was already more than half
a core cycle slower than line rate, so at line rate the figure came from the
receive stimulus alone. The model now counts every transmit pair that is
ready.

The workload run on release 2.0's RTL (commit f40735c) with that model
printed::

    slowest port direction: port 0 receive
    FIGURE cycles_per_byte 8.000
    FIGURE cut_through_cycles 14.5
    BENCH PASS

The model names the first direction that reaches the highest figure. A copy
of the model that printed every direction, built outside the repository for
this record, gave 8.0000 cycles per byte in all eight:

.. list-table::
   :header-rows: 1

   * - Port
     - Receive (bytes counted)
     - Transmit (bytes counted)
   * - 0
     - 8.0000 (1,659)
     - 8.0000 (1,865)
   * - 1
     - 8.0000 (1,698)
     - 8.0000 (1,493)
   * - 2
     - 8.0000 (1,863)
     - 8.0000 (1,839)
   * - 3
     - 8.0000 (1,667)
     - 8.0000 (1,523)

The target of at most 8.0 core cycles per byte is met in the transmit
direction as well. The run was made in the simulator in four states with seed
1; the sign-off command's bench check runs it again in Verilator.
