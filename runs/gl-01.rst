gl-01: the extra testbench on release 2.2's final netlist
=========================================================

``make bench-extra-netlist`` ran the eleven runs of the extra testbench on
the final netlist of run so-12 (``build/layout/final.v`` of that clean
clone at design commit bffa18e), with the kit's cell, pad and SRAM models,
registers given a Q delay of 0.1 ns and no other timing, three runs at a time
beside the sign-off run::

    PASS  test=read_clear_mode       339.7 s
    PASS  test=read_clear_sum        120.1 s
    PASS  test=read_clear_race       528.9 s
    PASS  test=counter_top           923.3 s
    PASS  test=ct_preamble            19.9 s
    PASS  test=ct_window_open         20.7 s
    PASS  test=time_step              51.8 s
    PASS  test=held_remainder         71.8 s
    PASS  test=table_oldest           20.7 s
    PASS  test=ct_late_start          80.5 s
    PASS  test=ct_source_held         53.9 s
    PASS extra_netlist: 11 of 11 runs on the netlist

On the bad input, release 2.1's final netlist from run so-11, the two runs of
the cut-through mends failed as they do on release 2.1's RTL::

    FAIL  test=ct_late_start         108.2 s  ... "BENCH FAIL: 10 failures, first: ct_late_start: x = 681 ns,
          port 1 sends 4 dibits from tx_en to the end of the delimiter, no preamble nibble ahead of it"
    FAIL  test=ct_source_held         77.3 s  ... "BENCH FAIL: 16 failures, first: ct_source_held: case 0, the
          203-byte frame from port 0 left port 3 cut: 201 bytes sent, the first 201 as received, FCS bad"

The runs are functional: the netlist is simulated without its extracted
delays, so they show the function of the netlist that was signed off, not
its timing, which the sign-off command's slack check covers. The scan chains
and the BIST stay off, as the testbench drives the chip's test pins low.
