gr-06: global routes of release 2.2
===================================

Release 2.2's synthesis (the cut-through mends of 9c5b20f) has 61,517 cells
and 16,336 registers, 74 cells and 32 registers more than release 2.1's, and
fills 53.0% of the core at the start (2,724,785 um2 of cells and SRAM, 1,442
um2 under the limit). With release 2.1's placement settings global placement
found another arrangement. The cycle timer and the host registers, which sat
along the east strip in release 2.1, moved to the north centre column and
into the inner end of the north-west channel, and the four frame banks'
logic moved east. Global routing then ended far over the adjusted capacity::

    route_overflow: 11_global_route.log: global route 1 ends with 1665 tracks of overflow
    route_overflow: 12_reference.log: global route 2 ends with 1609 tracks of overflow
    GRT-9011 Tightest area (1195.2, 2160.0) (1224.0, 2188.8) um: 111% of what detailed routing can fill

Over 80% of the excess lay between x 1,100 and 1,330 um and y 2,000 and 2,300
um, the mouth of the north-west channel between frame bank 0 and the west
schedule SRAM. Of the named nets over capacity there, 1,087 belonged to the
host registers, 686 to the cycle timer and 618 to frame bank 0's read data.
Detailed routing still ended with no violation.

Each trial below placed the same netlist at eight threads and ran to the
reference stage. Overflow is given for the two routes of the global-route
stage and the two of the reference stage, setup at the slow corner of the
reference stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to release 2.1's placement
     - Overflow (tracks)
     - Setup (ns)
   * - release 2.1's settings
     - none
     - 1665, 1592 / 1666, 1609
     - +0.507
   * - S
     - routability-driven global placement
     - 1389, 1299 / 1265, 1362
     - +0.309
   * - T
     - the timer's and host registers' cells held to the north centre column
       during global placement
     - 45,429 at the first route
     - -1.776 at global route
   * - U
     - the same cells held to the east strip, where release 2.1 had them
     - 2023, 2780 / 1523, 1454
     - -0.645
   * - V
     - each frame bank's registers held to the channel in front of its
       SRAM's pins
     - not judged: the scan stitch left the port 2 divider without its scan
       load, and the clock tree stage stopped
     -
   * - W, taken
     - two sites of padding on each side of the timer's and host registers'
       cells during global placement
     - 0, 0 / 2, 0
     - +0.504
   * - X
     - W, and the channels in front of the frame banks' pins held to 30%
     - 50 at the first route
     - -0.797 at global route

Routability-driven placement left the arrangement as it was. Holding the
timer and the host registers to one region, north or east, packed their
wires into it, and the region became the new hot spot. Padding spreads them
instead, and their buses no longer fill one channel mouth. Thinning the
channels in front of the banks pushed their cells into the centre band and
cost timing.

Trial W went into the flow (``wide_modules`` and ``wide_module_padding`` in
the placement settings). Its global-route stage ends at 0 in both routes, and
the reference stage's first route at 2 tracks on two gcell edges of Metal2
in the west strip beside the west schedule SRAM (GRT-9011 at (403.2, 1987.2)
um, 103%); the router oscillated there between 1 and 2 tracks. The second
route, from which detailed routing starts, ends at 0. Detailed routing ended
with no violation and no net over the antenna rules; setup +0.504 ns and
hold +0.319 ns at the reference stage. The 2 tracks stand in ``tb/pending``
as the listed miss of the project's overflow check, as release 2.1's 1 track
did.
