gr-07: global routes of release 2.3
===================================

Release 2.3's synthesis (the late-start mend in the egress select) has 61,273
cells and 16,312 registers, 244 cells and 24 registers fewer than release
2.2's, and fills 52.9% of the core at the start. With release 2.2's placement
settings global placement found another arrangement. The cycle timer and the
host registers, which release 2.2 had in the east strip, moved north, between
the two north frame banks and into the inner end of the north-east channel.
Global routing ended far over the adjusted capacity::

    route_overflow: 11_global_route.log: global route 1 ends with 560 tracks of overflow
    route_overflow: 12_reference.log: global route 2 ends with 569 tracks of overflow
    GRT-9011 Tightest area (1454.4, 1483.2) (1483.2, 1512.0) um: 105% of what detailed routing can fill

Of the 566 tracks of the global-route stage's last congestion report, 530
lay between x 1,600 and 1,900 um and y 2,000 and 2,300 um, the inner end of
the channel between ``u_fbank2`` and ``u_sched1``. The nets over capacity
there belonged to the host registers (598 gcell edges), frame bank 2 (484)
and the cycle timer (439). Detailed routing still ended with no violation.

The channel between a north frame bank and its schedule SRAM holds the bank's
logic in front of its pins, and every bus of the bank leaves the channel at
its two ends. The inner end also takes the wires between the north lanes and
the centre. Release 2.2's measures guard the macro corners with 85 um squares
but leave the rest of that end at full density, so whichever module lands
there closes it.

Each trial below placed the same netlist at eight threads and ran to the
reference stage. Overflow is given for the two routes of the global-route
stage and the two of the reference stage, setup at the slow corner at the
end of the reference stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to release 2.2's placement
     - Overflow (tracks)
     - Setup (ns)
   * - release 2.2's settings
     - none
     - 560, 566 / 568, 569
     - +0.367
   * - P3
     - three sites of padding on the timer's and host registers' cells
     - 144, 120 / 115, 115
     - +0.353
   * - RG
     - the same cells held south of the north macro row by a region
     - not judged: the placer closes a region that holds cells to every
       other cell, and the rest did not fit outside it (GPL-0301, 227%)
     -
   * - MZ2
     - the inner 200 um of each north channel held to 30% cell density,
       padding two sites
     - 4, 2 / 2, 0
     - +0.332
   * - MZ3, taken
     - the same, padding three sites
     - 0, 1 / 0, 1
     - +0.563

With three sites of padding alone the timer and the host registers went back
to the east strip, where release 2.2 had them, but the larger footprint
pushed the north lanes of ports 1 and 3 west into the inner end of the
north-west channel, which then overflowed with frame bank 0's buses. Holding
the inner ends of both north channels to 30% cured either hot spot, and with
three sites of padding the modules stayed in the east strip.

Trial MZ3 went into the flow (``mouth_zone`` and ``mouth_density`` in the
placement settings, ``wide_module_padding`` 3). Each stage's second global
route ends 1 track over on one gcell edge (at (1600, 2500) um in the
global-route stage, an address table net), the first at 0. Detailed routing
ended with no violation and no net over the antenna rules. The 1 track
stands in ``tb/pending`` as the listed miss of the project's overflow check,
as release 2.2's 2 tracks did.
