Die goal: a die of at most 7,618,000 um2
=========================================

Release 2.0 was to carry release 1.1's function on a die of at most
7,618,000 um2, 85% of release 1.0's 8,962,599 um2 (2,993.76 um square). The
goal is missed. Release 2.0 keeps release 1.0's square outline, and the goal
stands in ``tb/pending`` as the row ``goals:die_area_um2`` with its best
figure. This record follows the goal through the runs that tried it. The
specification gives the derivations, in section "Die and core size" for the
rectangular outline and in section "Findings of the square-die candidate" for
the square one.

Rectangular outline (gr-03)
---------------------------

Release 2.0 first kept release 1.0's core width of 2,268.00 um, which holds
the two macro columns, and gave up height. A core of 2,268.00 x 1,814.40 um
makes a die of 2,993.76 x 2,540.16 um, 7,604,629 um2, at 65.4% starting
utilization. Global routing ended 16 gcell edges over the adjusted capacity,
22 after timing repair, and none of 20 floorplan and placement trials at that
outline cleared it. Taller cores at the same width, up to 97.0% of release
1.0's die, still left 2 to 23 edges over. Only the square core routed with
none. The macros fill 983 um of each column's height whatever the outline, so
the horizontal capacity across a column's inner edge falls from about 5,900
to about 4,400 tracks at 85%, for the same demand.

Square candidate (gr-04, RING, so-09)
-------------------------------------

A candidate for a release 3.0 then put release 2.0's function on a square
die of 2,751.84 um (7,572,623 um2, 84.5%) with a core of 2,026.08 um at
65.6% starting utilization, and global routing capacity derived from the
cells' pin access. Run gr-04 built three macro arrangements of different
topology. Release 1.0's two columns and a centre column of the schedule
SRAMs overflowed by thousands of tracks. The nearest, with the frame banks in
rows along the north and south edges, routed in detail with no violation and
met timing in the back end's extraction, but in every one of its runs at
least one of the four global routes ended over the derived capacity, by 1 to
4 tracks in its best variants. Core rings of 3 um instead of 10 um gave a
2,056.32 um core in a 2,721.60 um die and overflowed too (run RING). Run
so-09 signed off the candidate's layout (run S1 of gr-04). Timing, LVS and IR
drop passed, but DRC failed two fill density rules, and the project's own
route-overflow check failed on the reference stage's routes, 2 tracks each.
No release was cut, and the candidate's flow stays at commit adedc8d.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um2, share of release 1.0's)
     - Starting utilization
     - Global route overflow
     - Run
   * - Release 1.0's square core, 2,268.00 um (release 2.0)
     - 8,962,599 (100%)
     - 52.3%
     - 0 in all four routes
     - so-08
   * - Core 2,268.00 x 1,814.40 um
     - 7,604,629 (84.8%)
     - 65.4%
     - 16 gcell edges, 22 after repair
     - gr-03
   * - Cores 2,268.00 um wide, 1,874.88 to 2,177.28 um high
     - 7,785,692 to 8,691,005 (86.9% to 97.0%), over the goal
     - 63.3% to 54.5%
     - 2 to 23 gcell edges
     - gr-03
   * - Square core 2,026.08 um, two columns (C) or a centre column (B)
     - 7,572,623 (84.5%)
     - 65.6%
     - 1,041 and 1,517 gcell edges after repair
     - gr-04
   * - Square core 2,026.08 um, frame banks in edge rows (S1)
     - 7,572,623 (84.5%)
     - 65.6%
     - 0, 0, 2 and 2 tracks in the four routes
     - gr-04, so-09
   * - Square core 2,056.32 um, 3 um core rings
     - 7,407,107 (82.6%)
     - 63.7%
     - 0, 1, 0 and 2 tracks in the four routes
     - gr-04 (RING)

What limits it
--------------

The SRAMs block Metal2 to Metal4, so every wire that crosses a row of macros
passes beside them, and the smaller die leaves the least room at the same
places in every arrangement: the column edges in the rectangular outline,
the inner ends of the schedule SRAMs on the square one. At 65.6% the global
placer already spreads the cells at the least density the rows allow, so no
placement setting can thin them there. The fill stage, sized for release
2.0's die, also falls short on the smaller one (GatPoly globally and Metal2
in three 800 um windows, so-09).

The best figure is the square die of 7,572,623 um2 (S1, so-09), whose only
overflow is 2 tracks in each of the reference stage's two global routes. The
rectangular 7,604,629 um2 of gr-03 was 16 gcell edges over. Release 2.0
keeps 8,962,599 um2, and the goal stays in ``tb/pending`` with the best
square figure until a layout under it passes the global-route gate and the
rest of sign-off.

Not done
--------

The narrower rings' IR drop was not analysed, and RING was not signed off.
The two other square arrangements were judged at global placement and global
route only. No fill change for the smaller die was tried.
