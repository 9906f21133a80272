bench-05: late cut-through starts and back-to-back windows
==========================================================

Two runs were added to the extra testbench (``tb/lippe_irt_extra_tb.sv``)
and run in four states on release 2.1's RTL (1c675e0) and on the mended RTL
(9c5b20f, with the bench fix of 35d7f5c).

``ct_late_start`` places a 64-byte frame on port 0 whose first preamble dibit
comes x ns before port 1 ends the gap behind a local frame, x from -300 to
1,500 ns, with the cut-through entry's send time at the end of that gap.
``ct_source_held`` plans two cut-through entries back to back on port 3,
from port 0 and then port 1, with the first frame 210 ns late in its window.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1 (first failures printed)
     - Mended RTL
   * - ``ct_late_start``
     - fail: "x = 681 ns, port 1 sends 4 dibits from tx_en to the end of the
       delimiter, no preamble nibble ahead of it"; "x = 721 ns, port 1 sent a
       burst without a delimiter (56 dibits ..., no delimiter)"; "x = 721 ns,
       the frame from port 0 did not reach port 1 whole, in neither phase",
       and the same for every x from 721 to 901 ns
     - pass
   * - ``ct_source_held``
     - fail: "case 0, the 203-byte frame from port 0 left port 3 cut: 201
       bytes sent, the first 201 as received, FCS bad"; at ``CT_WINDOW``
       3,200 ns 130 of 160 bytes; the second frame left in the green phase
       with a count in ``SCHED_MISS[3]``
     - pass: both frames whole at 140 ns, the second with 32 dibits up to the
       end of its delimiter when it comes at its time and 18 when it comes
       300 ns early and starts late

The mended RTL's sweep, as ``ct_late_start`` prints it::

      x (ns)  left in   dibits to delimiter end  latency (ns)  misses
        -299  red       34                       140.0         0
         301  red       24                       140.0         0
         501  red       14                       140.0         0
         641  red        6                       140.0         0
         661  red        6                       140.0         0
         681  green     32                       stored        1
         901  green     32                       stored        1
        1501  green     32                       stored        1
      10 frames cut through in the red phase, 9 stored and sent in the green phase

A late start at 4k core cycles after the carrier rise was measured to send
28 - 2k preamble dibits ahead of the delimiter (12 dibits from tx_en to the
end of the delimiter at cycle 40, 6 at 52, 4 at 56), which set the last late
start at cycle 52.

``make bench-4state-extra`` then passed 11 of 11 runs in 50.8 s and ``make
bench-4state`` 10 of 10. The sign-off command's coverage check failed once
on ``ct_source_held`` ("case 1, the frame from port 0 left port 3 twice"):
under Verilator the run's per-case variables kept case 0's frames, because
their declarations' initializers ran once. The run now sets them at each
pass, and coverage passed 3 of 3 (lines 94.9%, branches 92.9% by the locked
bench alone).

Fault cases, each applied to a copy of the tree, failed their runs in four
states: ``late_start_unbounded`` (no limit on the late start) with "x = 681
ns, port 1 sends 4 dibits ... no preamble nibble"; ``taken_at_rise`` (the
frame marked taken at its rise) with "x = 301 ns, the frame from port 0 did
not reach port 1 whole, in neither phase"; ``source_follows_window`` with
"case 0, the 203-byte frame from port 0 left port 3 cut: 201 bytes sent".
The patches of the carrier-rise and nibble-grid mends were made again
against the new egress select and still fail ``ct_window_open`` and
``ct_preamble``; ``remainder_blocks`` still fails ``held_remainder``.

Not run: a late start behind a green frame, a late start with an incoming
preamble shorter than 28 dibits, and the exact x at which the late start
gives way to the stored path.
