gr-04: a square die of 85% with the banks in edge rows
=====================================================

Release 3.0 puts release 2.0's function on a square die of at most
7,618,000 um2: a core of 2,026.08 um and a die of 2,751.84 um
(7,572,623 um2), 65.6% used at the start. Run gr-04 built three
arrangements of the eight SRAMs that differ in topology, and two
refinements of the one that came nearest, each from one synthesis of the
release RTL (59,569 cells) through the global-route stage with the layer
adjustments derived in the specification (section "Global routing
capacity"), which were committed before the first of them ran. The one
chosen went on through detailed routing. The global route's overflow of
each was also read on its stage-10 database, without timing, under release
2.0's adjustments and the derived ones.

Counts before placing
---------------------

Release 2.0's routes (run so-08) cross a horizontal line through the middle
of its core with 2,000 to 2,200 vertical wires, and a vertical line through
the middle with 1,950 to 2,180 horizontal wires. With the derived
adjustments a micron of free width carries 2.9 vertical tracks (Metal2 and
Metal4) and a micron of free height 3.8 horizontal ones (Metal3 and
Metal5), and 2.3 on Metal5 alone over an SRAM.

- Two 784.48 um SRAMs side by side leave 457 um of the core, 1,300
  vertical tracks, against about 2,200 wires. Release 1.0's two columns
  (arrangement C) do so over 983 um of the core's height.
- One such SRAM at a height leaves 1,242 um, 3,600 tracks. Arrangement A
  keeps every height of the centre band to at most one of them, and puts
  the two side-by-side pairs, the frame banks, in rows along the north and
  south edges, where only the edge pads' few wires cross them.
- Arrangement B also puts the banks in edge rows and stacks the schedule
  SRAMs in a centre column with their pins facing each other across a
  168 um channel, the descriptor SRAMs at its west and east ends.

Results
-------

Overflow is gcell edges over the adjusted capacity and the tracks they
lack. "Stage" is the global-route stage's own timing-driven route, first
and after its repair. "Old" and "derived" are the route of the stage-10
database without timing under each set of adjustments, and "tightest" is
the router's densest 28.8 um square as a share of what detailed routing
fills with ease.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Stage
     - Old adjustments, tightest
     - Derived adjustments, tightest
     - Finding
   * - C: release 1.0's two columns, strips 160 um, centre channel 137 um
     - 1,057 / 3,751; 1,041 / 3,757
     - 2,585 / 6,691, 113%
     - 962 / 3,540, 119%
     - the columns' 457 um of free width, as counted
   * - B: edge rows, schedule SRAMs in a centre column
     - 2,836 / 7,518; 1,517 / 4,204
     - 5,814 / 16,196, 135%
     - 1,604 / 4,532, 134%
     - the channel between the schedule SRAMs, closed at its ends by the
       descriptor SRAMs, holds the schedule engines and all wires to them
   * - A: edge rows, edge channels 60 um, strips 140 um, gap 176 um
     - 19 / 24; 311 / 479
     - 892 / 1,419, 115%
     - 21 / 23, 116%
     - after repair, Metal2 in the gap between the north banks: logic
       placed in the north edge channel wires to the centre through it
   * - A' (A with the edge channels and gaps held to 10% cell density)
     - 88 / 115; 275 / 483
     - 623 / 863, 114%
     - 100 / 139, 115%
     - the 140 um strip east of ``u_sched1``, in front of port 2's receive
       pads, and the mouths beside the schedule SRAMs
   * - A'' (edge channels 34 um, gap 40 um, strips 208 um, ``u_sched1`` 141 um
       further west, 282 um from the core edge)
     - 1 / 1; 0 / 0
     - 42 / 43, 108%
     - 2 / 2, 113%
     - chosen

A'' has the widest margin under both sets of adjustments. It passes the
gate only under the derived ones: under release 2.0's it is 43 tracks short
on 42 edges.

Detailed routing of A''
-----------------------

A'' went through the reference stage and detailed routing: 0 router
violations and 0 antenna nets, in 17 s on 8 threads. Its routes
(``scripts/route_use.py``) use at most 13, 17, 15 and 17 tracks across one
gcell edge on Metal2 to Metal5 (of 15, 17, 15 and 17), and 8, 12, 13 and 14
at the 99th percentile, against the derived 6, 10, 15 and 17 that global
routing allows. Routed timing of the trials from the back end's own
extraction stayed between +0.37 and +0.50 ns of setup and +0.05 and
+0.09 ns of hold at the fast corner in the functional mode. Scan, trees,
repair and spares take the core to 74.3% at detailed placement, against
59% in release 2.0.

But the reference stage's first global route of A'' was 2 tracks over, so
A'' did not pass all four global routes either, and it lacked the fixes of
the floorplan review (design review, section "Release 3.0 floorplan"). Its
zero after repair in the global-route stage was not repeated by any later
run.

Refinements of A''
------------------

Every run below starts from A'' and reports the tracks over the derived
capacity at the end of each of the four global routes, the global-route
stage's first route and its route after repair, then the reference stage's
two. "Fixes" are the review's: the edge zones taken off after global
placement, the spare groups kept whole, decap at 60.5%, and the capture
registers' reset branch. Wherever the overflow was located (A, A', R4, R5,
T1, T2, V1, Y3, Q3, K1, S1), it lay at the inner ends of the schedule SRAMs,
mostly at the south-east corner of ``u_sched0`` and the south-west corner of
``u_sched1``, on Metal2 and Metal4, except in A and A' (the gaps and strips
named above).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from A''
     - Tracks over, four routes
   * - A''
     - none
     - 1, 0, 2, 0
   * - R4
     - fixes; ``u_sched0`` and ``u_desc0`` aligned to the bank column and
       ``u_desc1`` to its east edge (strips of 208 um)
     - 8, 5, not run
   * - R5
     - fixes
     - 1, 2, 2, 2
   * - T1
     - fixes; ``u_sched1`` 60 um further east
     - 3, 10, not run
   * - T2
     - fixes; corner zones at 20%
     - 2, 5, not run
   * - V1
     - fixes; grid straps moved 21.7 um, off the end of ``u_sched0``
     - 0, 0, 2, 3
   * - V5, V6
     - fixes; no corner zones; and a placement density of 0.55
     - 4, 3, 7, 10 (both)
   * - X1, X2, X3
     - fixes; west strip beside ``u_sched0`` widened to 174 um; and beside
       ``u_desc0``; and east strip beside ``u_desc1``
     - 6, 5, 3, 6; 3, 10, 8, 7; 1, 4, 4, 3
   * - Y1, Y2, Y3
     - fixes; ``u_sched0`` flush with the west edge beside the supply pads,
       the descriptor SRAMs low, ``u_sched1`` at 1,101, 1,033 or 1,068 um
     - 53, 72; 105, 105, 107; 32, 32, 31
   * - Z1, Z2
     - fixes; ``u_sched0`` at R0; and the moved straps
     - 20, 27, 22, 22; 20, 20, 15, 14
   * - W1, W2, W3
     - fixes; no rows in the gaps between the banks; ``u_sched1`` at 1,101,
       1,068 or 960 um
     - 2, 4, 3, 4; 9, 11, 11, 17; 5, 5, 7, 1
   * - P1, P2, P3
     - fixes; grid straps at 113.4 um; via stacks two cuts wide; both
     - 2, 2, 6, 2; 1, 5, 3, 1; 1, 4, 3, 2
   * - Q1, Q2, Q3
     - fixes, the reset branches on paths clear of the SRAMs; with no rows in
       the gaps; and the moved straps; Q3 with rows
     - 4, 3, 3, 6; 3, 3, 3, 6; 2, 1, 1, 3
   * - K1, K2
     - Q3 with spare columns in the gaps; and ``u_sched1`` at MX
     - 2, 1, 1, 3; 5, 8, 10, 10
   * - AB1, AB2, AB3
     - K1 without the reset branch; with decap at 62%; with the edge zones
       kept through legalization
     - 2, 3, 2, 1; 3, 2, 2, 4; 2, 3, 3, 3
   * - G1, G2
     - K1 with routability-driven global placement; and the moved straps
     - 2, 1, 1, 3; 0, 6, 5, 4
   * - H1, H2, H3
     - K1 with ``u_sched1`` at 900, 840 or 780 um, overlapping ``u_sched0``
       in x
     - 4, 2, 5, 6; 17, 17, 15, 11; 20, 20, 15
   * - D1, D2
     - K1 with the descriptor SRAMs flush with the west and east edges beside
       the supply pads; and the moved straps
     - 7, 3, 6, 11; 4, 10, 10, 6
   * - N1, N2
     - K1 with no non-default rule on the clock tree; and the moved straps
     - 2, 1, 4, 1; 1, 1, 3, 4
   * - S1
     - K1 with spare groups that reach every row (the flow as committed)
     - 0, 0, 2, 2
   * - S2
     - S1 with the reference stage updating the global-route stage's routes
       incrementally instead of routing afresh
     - 0, 0, 4 (one route)
   * - RING
     - S1 with core rings of 3 um instead of 10 um (ring 332.64 um deep), a
       core of 2,056.32 um in a die of 2,721.60 um (7,407,107 um2, 63.7% at
       the start), the 30.24 um gained spread over the gap and the band
     - 0, 1, 0, 2

S1, the flow as committed, routed in detail with no violation and no
antenna net in 14 s. The back end's own extraction gives setup +0.406 ns
(slow) and +0.496 ns (fast), hold +0.250 ns and +0.109 ns in the functional
mode (+0.076 ns fast in the shift mode) and removal +0.207 ns (fast). The
project's checks on its final layout pass for spares (118 groups, 0.90% of
the instances, farthest 167 um) and decap (63.3%) and fail for global route
overflow (the reference stage's routes, 2 tracks each).

K1 routed in detail with no violation and no antenna net, and met timing in
every mode at both corners in the back end's own extraction (worst setup
+0.403 ns, worst hold +0.085 ns fast, removal +0.255 ns fast). Its capture
registers' reset took 4 or 5 delay cells a port, sized by the reference
stage from removal misses of 2.27 to 2.86 ns.

Cause
-----

The overflow sits where the vertical wires past a schedule SRAM's row turn
round its inner end: the frame banks' read data between the bank rows and
the egress selects, the repair buffers on those nets, the schedule SRAMs'
own pins and the BIST bus from the centre. Each end leaves 1,101 to 1,242 um
of free width at its height, about 43% used on average, but the router
keeps those wires next to the end and leaves 1 to 4 tracks short after its
rounds. Moving either SRAM (T1, X, H, Y), its orientation (Z, K2), the
descriptor SRAMs (D), the grid's straps and stacks (V1, P), the corner zones
(T2, V5), the gaps' rows (W, Q1), the placement's mode (G) and the clock
tree's rules (N) each moved or raised the overflow, and none removed it.

Decision
--------

The three arrangements that differ in topology all miss the die goal at a
square outline with every target held: B and C by thousands of tracks of
global route overflow, and A, the nearest, in every one of its 41 runs
(A, A', A'' and the 38 refinements above, RING aside), by 1 to 4 tracks in its best
variants, though its detailed routes are clean. Global routing with no
overflow against the derived capacity is the gate that detailed routing
starts from, so no release is cut at this outline. Release 2.0 stays the
product, and the die goal stays in ``tb/pending`` with its best square
figure, 7,572,623 um2. The flow keeps arrangement A with the review's fixes (run S1)
as the candidate for a later release.

Not done
--------

The candidates B and C were judged at global placement and global route
only. No whole sign-off of the candidate was run in this record, so its DRC,
LVS, IR drop, current density and gate-level figures at the square outline
are not known from it.
