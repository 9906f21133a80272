bench-04: the extra testbench before and after the mends of release 2.1
=======================================================================

The extra testbench (``tb/lippe_irt_extra_tb.sv``) was run in four states on
two RTL states: the main line with change 2 and before the mends (bfe3b49),
and with the five mends. The four runs of change 2 pass on both; on release
2.0's RTL without change 2 all four fail (``read_clear_mode``: "CONTROL reads
0x00000000 after a write of 0x00000008").

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends (first failure printed)
     - With the mends
   * - ``ct_preamble``
     - fail: "frame in the window, preamble of 28 dibits in, port 1 sends 35
       dibits from tx_en to the end of the delimiter, an odd count"
     - pass: 34, 10, 18 and 32 dibits for 28, 4, 12 and 26 in; late starts 26
       or 28; 140 ns latency for every byte
   * - ``ct_window_open``
     - fail: "SCHED_MISS[0] reads 0 after the window, 0 before it, expected
       one more"
     - pass
   * - ``time_step``
     - fail: "the time load gives 10 cycle starts before the grid resumes, at
       most one expected"
     - pass
   * - ``held_remainder``
     - fail: "cut_pending[0] still set two cycles after the remainder could no
       longer fit"
     - pass
   * - ``table_oldest``
     - fail: "after 1 new addresses, a frame to address 1, which must have
       been replaced, from port 2 left on ports 0000, not flooded"
     - pass

On the merged RTL (86f3017) ``make bench-4state-extra`` printed::

    PASS  test=read_clear_mode     8.6 s
    PASS  test=read_clear_sum      3.0 s
    PASS  test=read_clear_race    13.4 s
    PASS  test=counter_top        19.9 s
    PASS  test=ct_preamble         2.2 s
    PASS  test=ct_window_open      1.3 s
    PASS  test=time_step           2.4 s
    PASS  test=held_remainder      2.8 s
    PASS  test=table_oldest        2.1 s
    bench-4state: passed 9 of 9 runs in 55.7 s

and ``make bench-4state`` passed the ten runs of the locked testbench in
60.0 s. Each of the fifteen patches of ``tests/faults`` was applied to a copy
of the tree and the run that covers it failed in four states, each on the
outcome that it breaks: the five mends taken back on the lines above, and
change 2's clear with each of its ten faults on a wrong counter sum, a read
after a race, the read-back of ``READ_CLEAR`` or the stop at 0xFFFF. The
sign-off command's fault check repeats them in the release run.

The extra bench leaves out, and so does not show: a late cut-through start
behind a green frame, the instant at which a remainder is dropped (it is
judged two cycles later), a time load backwards, ``sync_red`` after a time
step, and aging in the full table.
