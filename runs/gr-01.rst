gr-01: global route overflow at the macro corners
=================================================

The global-route stage of the landed flow left its wires over the adjusted
capacity, none over the real tracks. Run gr-01 rebuilt the layout from
synthesis syn-03 with the flow as landed (before) and with the floorplan and
placement changes below (after), each through the global-route stage and the
one-corner timing of the forwarded references, with 4 threads. The flow is
deterministic at a fixed thread count: the landed flow gave 198 tracks on 164
edges twice. The figure of 247 tracks on 213 edges in the README comes from an
earlier build, which was not repeated, with its hot spots at the west corners
of ``u_fbank2`` and ``u_desc1``. Both lie at the same centre channel.

Cause
-----

The router's report of the landed flow put 152 of the 198 tracks on Metal2
and nearly all of the edges in the centre channel beside the schedule SRAMs,
with a few at the descriptor SRAMs and at the macro corners where the north
channels open into it::

    [INFO GRT-9010] 164 gcell edges exceed the adjusted capacity by 198 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1627.2, 2016.0) (1656.0, 2044.8) um: 101% of what detailed routing can fill

The SRAMs block Metal2 to Metal4, so every vertical wire past the schedule
row runs in the 379 um centre channel or in the two strips. A count of the
route guides across the channel gave 850 to 870 vertical wires beside the
schedule SRAMs (Metal2 and Metal4), against about 860 tracks of adjusted
capacity. Two things took that capacity:

- Ten TopMetal1 straps cross the channel, and the grid drops a via stack from
  the Metal1 rail to each strap on every row. A gcell with a stack has 8
  vertical tracks of adjusted capacity where its neighbours have 17, so the
  stacks alone take about 90 tracks of the channel.
- Global placement filled the channel beside the schedule SRAMs like the rest
  of the core: 1,769 cells, among them 118 BIST registers and 54 of the port 1
  receive lane. Their own wires and pin access compete with the wires passing
  through.

Once the channel had room, the overflow moved to the macro corners, where the
wires from the pin edges and from the north and south channels turn into the
centre channel and the strips, and last to one row below the pins of
``u_sched1``, where the SRAM inputs jog along the pin edge to their pins.

Fix
---

- ``flow/macros.tcl`` removes the rows of the centre channel beside the
  schedule SRAMs and beside the descriptor SRAMs (57 and 38 rows). Without
  rows there are no rails, so no via stacks and no cells, and the channel
  carries only the wires that pass.
- ``flow/macros.tcl`` cuts the rows back to 20 um (``pin_edge_halo``) along
  each SRAM's pin edge, in place of the 10 um halo.
- ``flow/global_place.tcl`` holds the cell density to 30% in three squares of
  75 um outside each inner macro corner (``corner_zone``,
  ``corner_density``). The corners on the banks' outer edges, which face only
  the edge channels, are left out.
- ``scripts/check_floorplan.py`` holds the placed design to the two new
  keep-outs. It failed as it should on the placement of the landed flow
  (cells in every keep-out) and on a placement with one cell moved into the
  channel, and on one with a cell moved under the pin edge of ``u_sched1``.

Steps
-----

Each step was judged at the global-route stage.

.. list-table::
   :header-rows: 1

   * - Step
     - First global route (tracks / edges)
     - After repair (tracks / edges)
     - Kept
   * - landed flow
     - 198 / 164
     - 164 / 134
     -
   * - rows removed beside the schedule and descriptor SRAMs
     - 31 / 28
     - 31 / 25
     - yes
   * - and corner zones of 75 um at 30%
     - 1 / 1
     - 2 / 2
     - yes
   * - corner zones of 100 um instead
     - 116 / 108
     - 94 / 91
     - no, the cells pushed out of the corners filled the crossing of the north
       channels with the centre channel
   * - 75 um zones, and the crossings of the north and south channels held to 30%
     - 6 / 6
     - 11 / 11
     - no, the cells moved to the borders of the crossings and into the centre band
   * - 75 um zones, and the placer's route target at 0.9
     - 1 / 1
     - 2 / 2
     - no, placement did not change
   * - 75 um zones, and pin-edge halos of 20 um
     - 0
     - 0
     - yes

Results
-------

Timing at placement is at the slow corner with ideal clocks. The two-corner
figures of the global-route stage are the log's lines before and after its
repair. The forwarded references are timed only in a one-corner session (the
slow corner, their latency set from the divider's path), so the transmit pins'
figures in the two-corner lines are not their slack. The one-corner line is
that of the reference stage on the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Overflow, first global route: Metal2, Metal3, Metal4, Metal5
     - 152, 26, 15, 5
     - 0, 0, 0, 0
   * - Overflow, first global route, total
     - 198 tracks on 164 edges
     - 0
   * - Overflow after the stage's repair
     - 164 tracks on 134 edges
     - 0
   * - Tightest area at global route
     - 101%
     - 100% (1627.2, 1512.0 um, centre band)
   * - Estimate on the placed cells (placement report)
     - 166 tracks on 140 edges
     - 2 tracks on 2 edges
   * - Wire length at global route
     - 8.44 m
     - 8.62 m
   * - Placed WNS / TNS, all paths (transmit pins, ideal references)
     - -3.625 / -43.27 ns
     - -3.634 / -43.30 ns
   * - Placed WNS, core_clk
     - +0.95 ns
     - +1.19 ns
   * - Global route, two corners, before repair: WNS / TNS
     - -7.392 / -134.72 ns
     - -7.323 / -138.45 ns
   * - Global route, two corners, after repair: WNS / TNS / hold
     - -7.440 / -135.16 / +0.028 ns
     - -7.338 / -138.56 / +0.091 ns
   * - Global route, core_clk setup after repair, slow / fast
     - +1.403 / +3.069 ns
     - +1.513 / +3.167 ns
   * - Global route, one corner with the references timed: WNS / TNS
     - +0.635 / 0 ns
     - +0.812 / 0 ns
   * - Transmit pins, one corner: port 0, 1, 2, 3
     - +0.843, +0.733, +0.635, +0.862 ns
     - +0.855, +0.966, +0.812, +0.865 ns
   * - Starting / placed utilization
     - 52.3% / 59% (3,055,327 um2)
     - 52.3% / 59% (3,056,710 um2)
   * - Least feasible placement density
     - 0.438
     - 0.496
   * - Decap share of the free row area
     - 62.0%
     - 62.0%

Every path group is as good or better after the change at one corner. The
placed WNS and TNS over all paths are 9 ps and 0.03 ns worse, and the
two-corner TNS of the global-route stage is 3.7 ns worse. All three sums come
only from the 12 transmit pins, which those sessions time against references
without their latency or with the two corners' latencies mixed. Their data
paths are the same before and after, and the differences follow the clock
tree's latencies to the transmit registers and the dividers.

What was not done
-----------------

- Detailed routing of the final placement ran once as a check: 0 router
  violations, 0 antenna nets, 6.88 m of wire. Fill, GDS and sign-off were not
  run on it, so IR drop, DRC and the routed slack are not measured.
- The margin is small. The tightest gcell at global route is at 100%, the
  estimate on the placed cells still has 2 tracks over, and the least
  feasible placement density is 0.496 against the target of 0.50, so the
  placer has little room left to spread.
- The flow was run with 4 threads only, not with the 8 that the tools' make
  include sets.
- The power grid and the layer adjustments were left as they are.
