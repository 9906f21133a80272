gr-02: the last track of global route overflow
==============================================

The release run so-02 ended its global-route stage with 1 track on 1 gcell
edge over the adjusted capacity, none over the real tracks. Run gr-02 rebuilt
the layout from so-02's synthesis netlist, once as landed (before), once with
a rowless lane beside the schedule SRAMs (tried, not kept) and once with the
rail stacks cut to three cuts (after), each through the global-route stage
with 8 threads. The landed flow gave the same DEF as so-02 (sha256 36f3be2e),
so the flow repeats at this thread count. The kept change was then routed,
written to GDS and judged by the sign-off command's grid, electrical, slack,
power, ir and routing checks.

Cause
-----

Both global routes of the stage left the same edge over, at the south-west
corner of ``u_sched0``, just west of the macro and below its pin edge::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (511.2000, 1886.4000) - (518.4000, 1893.6000) on Layer -

The router's early end stopped at round 14 of 50, and 100 rounds gave the
same result. A count of the route guides across the row of gcells below the
schedule SRAM showed the whole west strip near its capacity, 13 to 17 of 17
vertical tracks in every column from 453 um to the macro. The nets are
mostly repair buffers and frame store logic in the north channel that reach
the rows below the schedule SRAMs. The SRAMs block Metal2 to Metal4, so those
wires pass them in the strips or in the centre channel.

The columns with fewer wires are those of the TopMetal1 straps. The grid joins
each rail to each strap with a stack as wide as the strap (3 um, 1 by 7 cuts),
which blocks six or seven tracks of Metal2 and of Metal4 in its gcell on every
row. gr-01 had measured 8 tracks of adjusted capacity in such a gcell against
17 beside it. With a strap every 75.6 um, about one column in ten of the core
has half its vertical capacity.

A lane of 40 um without rows beside the outer edges of the schedule SRAMs
cleared that corner, but the overflow moved to a stack column at the
south-east corner of ``u_fbank1``, ``capacity:8 usage:9`` at (1317.6,
417.6) um. The lane was dropped and the stacks were narrowed instead.

Fix
---

``flow/power_grid.tcl`` gives the rail-to-strap connection at most three
cuts across (``rail_via_columns`` in ``flow/settings.tcl``). The stacks keep
their place on every rail and strap crossing (11,813 of them), and each
blocks about half as many tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (so-02's flow)
     - After
   * - Overflow, first global route
     - 1 track on 1 edge
     - 0
   * - Overflow after the stage's repair
     - 1 track on 1 edge
     - 0
   * - Overflow in the reference stage
     - 1 track on 1 edge
     - 0
   * - Global route resource, Metal2 / Metal4
     - 460,684 / 1,125,207
     - 486,634 / 1,179,697
   * - Tightest area at global route
     - 98%
     - 99% (1382.4, 2131.2 um)
   * - Wire length at global route
     - 8.82 m
     - 8.81 m
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - Routed setup WNS, func slow / fast (layout report)
     - +0.504 / +0.507 ns
     - +0.505 / +0.510 ns
   * - Routed hold WNS, shift fast (layout report)
     - +0.078 ns
     - +0.083 ns
   * - IR drop, VDD / VSS (sign-off ir)
     - 0.38% / 0.31%
     - 0.45% / 0.37%

The sign-off command's grid (11 of 11), electrical (28 of 28), slack (63 of
63), power (4 of 4) and ir (2 of 2) checks pass on the new layout, with setup
+0.310 ns and hold +0.063 ns. Routing passes 5 of 6 items, with top_layer
open on its 'tool:' row. DRC, LVS and the own EM check were not run in gr-02;
the next whole sign-off runs them on this grid.
