gr-03: a die of 85% does not route globally
===========================================

Release 2.0 was to put release 1.1's function on a die of at most
7,618,000 um2, 85% of release 1.0's 8,962,599 um2. Run gr-03 built the layout
from one synthesis of the release RTL (59,569 cells, 1,237,626 um2 of standard
cells and 1,454,966 um2 of SRAM) through the global-route stage with 8 threads,
once for each outline and floorplan idea below, and judged each at global
placement and global route. Only the first layout at 85% went on to detailed
routing, to see what the router makes of the overflow. The outline, the trials
and why they failed are in the specification, section "Die and core size";
this record keeps the figures.

Overflow is given as the gcell edges over the adjusted capacity after the
stage's first global route and after the route that follows timing repair,
each one track over unless said otherwise. No trial ran out of real tracks:
the router reported free tracks on every one of these edges. "Tightest" is
the router's densest 28.8 um square as a share of what detailed routing can
fill.

Outline
-------

The core keeps release 1.0's width of 2,268.00 um, which holds the two macro
columns, their 160 um strips and a centre channel of 379 um, and gives up
height in the centre band between the schedule and descriptor SRAMs. A core
of 2,268.00 x 1,814.40 um gives a die of 2,993.76 x 2,540.16 um, 7,604,629 um2,
at a starting utilization of 65.4%; 30.24 um more height would pass the goal.
The pad ring fits: 22 pads of 80 um on a west or east row of 1,900.16 um.

Results at 85%
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Tightest
     - Finding
   * - North and south channels 150 um, as release 1.0
     - 155 / 170
     -
     - north-east channel beside ``u_sched1`` over
   * - North channel 180 um (kept for the trials below)
     - 16 / 22
     - 113% at (1512, 835) um
     - over at the mouths of the rowless centre channel beside the
       descriptor SRAMs, in the centre band west of ``u_sched1`` and in the
       north channel; reference stage 28 / 25
   * - Detailed routing of that layout
     - 0 router violations, 0 antenna nets, in 12 s
     -
     - Metal3 carried up to 16 of the 17 tracks across a gcell edge, where
       global routing allows 8
   * - South channel 170 um
     - 71 / 93
     - 105%
     - the band lost 20 um and overflowed across it
   * - Rows restored in the centre channel beside the descriptor SRAMs
     - 38 / 41
     -
     - cells there compete with the wires that pass
   * - Descriptor SRAMs centred in their column
     - 18 / 18
     - 110%
     - the crowd moved to the band above the centre channel
   * - Descriptor SRAMs at the outer edge, rows cleared only in the centre
       channel
     - 71 / 68
     - 112%
     - the crowd moved to the east strip beside ``u_sched1``
   * - Channel crossings held to 50% cell density
     - 166 / 238
     - 116%
     - the displaced cells filled the band
   * - Annealing after detailed placement (cells at the core edge held)
     - 15 / 17
     - 112%
     - at placement and after the tree: 7 / 19
   * - Global placement aimed at the same capacity cuts, routability-driven
     - 14 / 29
     -
     - setup after repair -0.435 ns
   * - One site of padding on the AND-OR gates of the read crossbar, which
       make 14% of the cells in the densest box against 5.4% of the design
     - 113 / 116
     - 109%
     - with the XOR, XNOR and four-input gates too: 67 / 91
   * - Cells within 15 um of each edge over spread by a site, four rounds,
       on the first layout's routes
     - 21, 44, 43, 33, 42
     -
     - each round moved the crowd
   * - More router rounds, or routing without timing weights
     - 21
     -
     - the router ends its rounds at 26 either way
   * - Core 2,237.76 x 1,844.64 um and 2,298.24 x 1,784.16 um
     - 129 and 55
     -
     - the narrower centre channel, or the lower band
   * - Strips 150 um; edge channels 45 um; macro pin-edge halo 10 um;
       corner zones of 90 um or at 20% or 50%
     - 70; 16 / 24; 73; 177, 179, 152
     -
     - none below the kept layout

Larger outlines
---------------

The same flow, with the north channel at 180 um unless said otherwise:

.. list-table::
   :header-rows: 1

   * - Core height (um)
     - Die (um2, share of release 1.0)
     - Starting utilization
     - Overflow
   * - 1,844.64
     - 7,695,161 (85.9%)
     - 64.4%
     - 116 / ..
   * - 1,874.88
     - 7,785,692 (86.9%)
     - 63.3%
     - 19 / 23
   * - 2,026.08
     - 8,238,349 (91.9%)
     - 58.6%
     - 4 / 1; 129 with a north channel of 150 um
   * - 2,116.80
     - 8,509,942 (94.9%)
     - 56.1%
     - 4 / 5; 78 with 150 um
   * - 2,177.28
     - 8,691,005 (97.0%)
     - 54.5%
     - 2 / 2, tightest 97%; 7 / 11 with 150 um
   * - 2,268.00 (release 1.0's square)
     - 8,962,599 (100%)
     - 52.3%
     - 0 / 0, tightest 102%; reference stage 0 / 0

Cause
-----

The SRAMs block Metal2 to Metal4, so every horizontal wire between the centre
and a macro column crosses the column's inner edge in the channels and the
centre band on Metal3 and Metal5, or over the SRAMs on Metal5 alone. At
release 1.0's width the macros fill 983 um of each column's height whatever
the outline, so the rows between them shrink from 1,285 um to 831 um at 85%,
and the horizontal capacity across the column edge from about 5,900 to about
4,400 tracks. The netlist and its partition are the same, so the demand is
not. The trials moved the crowd between the centre band, the channel
crossings and the strips, but none removed it.

Decision
--------

The die goal of 7,618,000 um2 is missed. Release 2.0 keeps release 1.0's
square core, the one outline of this flow whose global routes end with no
overflow, and lists the goal with its best figure. The north channel returns
to 150 um. Two changes of the trials stay in the flow, since they follow from
the outline and not from its size: the floorplan takes a core width and
height, and decap is inserted after the placement zones are taken off.
