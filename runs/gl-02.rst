gl-02: the extra testbench on release 2.3's final netlist
=========================================================

``make bench-extra-netlist EXTRA_NETLIST_JOBS=2`` ran the thirteen runs of
the extra testbench on the final netlist of run so-13 (``build/layout/final.v``
of that clean clone at design commit 103293e), with the kit's cell, pad and
SRAM models, registers given a Q delay of 0.1 ns and no other timing, two
runs at a time beside the sign-off run::

    PASS  test=read_clear_mode       290.2 s
    PASS  test=read_clear_sum         89.3 s
    PASS  test=read_clear_race       472.3 s
    PASS  test=counter_top           880.0 s
    PASS  test=ct_preamble            24.7 s
    PASS  test=ct_window_open         19.0 s
    PASS  test=time_step              54.0 s
    PASS  test=held_remainder         62.2 s
    PASS  test=table_oldest           16.3 s
    PASS  test=ct_late_start          73.7 s
    PASS  test=ct_source_held         56.5 s
    PASS  test=refused_release       149.1 s
    PASS  test=ct_short_preamble     333.2 s
    PASS extra_netlist: 13 of 13 runs on the netlist

On the bad input, release 2.2's final netlist from run so-12, the three runs
that judge the late-start rule failed as they do on release 2.2's RTL::

    FAIL  test=ct_short_preamble     306.6 s  ... "BENCH FAIL: 82 failures, first: ct_short_preamble: preamble 2,
          LINE_DELAY 0, x = 161 ns, port 3 sends 4 dibits from tx_en to the end of the delimiter, no preamble
          nibble ahead of it"
    FAIL  test=ct_preamble            23.3 s  ... "BENCH FAIL: 8 failures, first: ct_preamble: frame arriving 300 ns
          before the local frame's gap ends, preamble of 28 dibits, left port 1 in the red phase, where the port
          cannot start it"
    FAIL  test=ct_source_held         48.4 s  ... "BENCH FAIL: 4 failures, first: ct_source_held: case 1, the
          113-byte frame from port 1 left port 3 in the red phase, although it came before the last four dibits
          of the gap"

The runs are functional: the netlist is simulated without its extracted
delays, so they show the function of the netlist that was signed off, not
its timing, which the sign-off command's slack check covers. The scan chains
and the BIST stay off, as the testbench drives the chip's test pins low.
