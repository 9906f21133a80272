gr-05: global routes of release 2.1
===================================

Release 2.1's synthesis has 61,443 cells and 16,304 registers, 2.6% more
than release 2.0's, and fills 52.9% of the core that release 1.0 fixed at RTL
freeze. With release 2.0's placement settings (target density 0.50, three
squares of 75 um held to 30% at each inner macro corner) every global route
ended over the adjusted capacity::

    route_overflow: 11_global_route.log: overflow of each global route [16, 11]
    route_overflow: 12_reference.log: overflow of each global route [13, 13]
    GRT-9011 Tightest area (1699.2, 1296.0) (1728.0, 1324.8) um: 102% of what detailed routing can fill

The edges over lay one track each in the north channel between the west
schedule SRAM and frame bank 0, about 100 um in from the inner corner, where
the bank logic's wires run along the channel, and in the centre band where it
meets the centre channel. Change 2 alone, with release 2.0's netlist
otherwise, already left 14 tracks. Detailed routing ended with no violation
in both, and GRT-9010 reported free tracks on every edge over.

Each trial below ran the layout to the reference stage from the same netlist
at eight threads. The overflow is given for the two routes of the
global-route stage and the two of the reference stage; setup is the slow
corner's at the reference stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Target density
     - Corner zones
     - Overflow (tracks)
     - Setup (ns)
   * - release 2.0's settings
     - 0.50
     - 75 um, 30%
     - 16, 11 / 13, 13
     - +0.422
   * - A
     - 0.48
     - 75 um, 30%
     - 2, 4 / 4, 0
     - 
   * - B
     - 0.46 (placed as 0.48)
     - 75 um, 30%
     - as A
     - 
   * - C
     - 0.50
     - 75 um, 20%
     - 2, 2 / 1, 1
     - 
   * - E
     - 0.48
     - 75 um, 20%
     - 1, 0 / 0, 1
     - +0.539
   * - F
     - 0.48
     - 75 um, 15%
     - 0, 0 / 3, 1
     - 
   * - G, taken
     - 0.48
     - 85 um, 20%
     - 0, 0 / 1, 0
     - +0.489
   * - H
     - 0.48
     - 75 um, 10%
     - 0, 1 / 0, 1
     - 
   * - L
     - 0.48
     - 85 um, 15%
     - 89, 95 / 86, 95
     - +0.379
   * - M
     - 0.48
     - 80 um, 20%
     - 0, 0 / 1, 1
     - -0.524
   * - N
     - 0.48
     - 90 um, 20%
     - 1, 0 / 2, 0
     - +0.591
   * - Q
     - 0.48
     - 85 um, 25%
     - 2, 1 / 2, 0
     - 
   * - I, J, K
     - 0.48, with the centre band between the descriptor and schedule SRAMs
       and 200 um into each column held to 45% or 50%
     - 85 um or 75 um, 20%
     - 189 to 474 in every route
     - +0.26 to +0.29

A target of 0.49 placed as 0.48 (trials P and R equalled G and E). Holding
the whole centre band to a lower density pushed its cells into the columns
and the channels, which then overflowed by hundreds of tracks, so the centre
band keeps no limit. The residue moves with each setting by one or two tracks,
and a wide zone at a thin density (L) tips the north channels over, as 100 um
zones did in release 1.0.

Trial G's settings went into the flow. Its reference stage's first route ends
1 track over on one gcell edge of the centre band; the second route, from
which detailed routing starts, and both routes of the global-route stage end
at 0. That one track stands in ``tb/pending`` as a listed miss of the
project's overflow check.
