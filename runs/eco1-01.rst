eco1-01: metal-only change 1 on the release 1.0 database
=========================================================

Change 1 makes the 20 event counters keep a count that meets a host clear
(Lippe-IRT interface, section "Where requests meet"). It is made on the
routed database of release 1.0 (run so-04, rebuilt as so-05) with spare cells
and metal alone. The RTL and bench change is ``eco/eco1.patch``; ``make eco1``
applies it to a copy, synthesizes the copy for the change's sign-off, and runs
the stage ``eco/eco1.tcl`` after the release's final stage.

The plan
--------

The change is one gate per counter in front of bit 0: the next state becomes
"clear ? count : NOT value[0]". In the release netlist bit 0 takes
NOR(value[0], clear) behind the counter's clock gate, whose enable already
holds the clear, so the NOR's output serves as the "else" input. A spare group
holds, among its seven cells, one mux2, one a21oi and one inv, so a group
serves two counters: one with the multiplexer (select clear, 1 the count, 0
the NOR's output) and one with the AND-OR-invert of clear and count with the
NOR's output, behind the inverter.

All 20 lowest bits lie in one region of ``host_regs``, 182 by 431 um
(x 2,264 to 2,446 um, y 1,213 to 1,644 um). The spare grid has a pitch of
about 224 um, so only 5 groups lie within 150 um of some counter bit and 9
within 200 um; the change needs at least 10, and the tenth nearest group lies
399 um from the counters' centre, which the bits themselves spread 232 um
around. A site joins four ends (the bit, its NOR gate, the clear's driver and
the count register), so its wire is about four times its distance. The
farthest site was therefore expected some 450 to 650 um from its ends, with
2 to 2.6 mm of wire. At the slow corner a NOR2 or inverter driving 500 um on
Metal2 to Metal5 (about 100 fF) gains some 0.8 ns, and the multiplexer or
AND-OR-invert and inverter add 0.3 to 0.5 ns, so a site costs at most about
1.5 ns against the 3.9 to 5.4 ns of setup slack that the 20 bits had in the
release. Hold only gains.

The stage chooses the spares by matching, not by taking the shortest choice
first: the least wire at the farthest counter, then the least in all. Taking
the shortest first had left the last counters 600 to 660 um from their spares
(2.4 and 2.7 mm of wire).

Three counters' clears (6, 8 and 9) already drive 8 pins, the fanout limit of
the kit's Liberty. A first version gave them a ninth load, and the electrical
check of its sign-off failed on exactly those three pins. Such a counter now
takes a multiplexer, and the NOR gate's clear input moves to value[0], since
the multiplexer's select makes the NOR's value a don't-care whenever the
clear is high; the clear keeps 8 loads.

The bound on rerouted nets follows from the sites: a multiplexer site
touches clear, count, the old and new next state and its group's tie (and,
where the clear is full, value[0]); an AND-OR-invert site adds the net to its
inverter and the inverter's tie. Seven nets for each of 20 counters gives the
goal of at most 140.

Holding every other wire
------------------------

The router loads the wires already in a database and may move them to make
way. In a first run it moved three untouched nets (two jogs beside spare pins
and one Metal5 segment near an SRAM), so 119 nets changed for 116 touched.
The stage now marks every untouched net's wiring as fixed while it routes.
Two spare multiplexers then had an output that the fixed wires shut in
(groups 95 and 84); the stage proves each chosen spare in a trial of its own,
which it takes back, leaves out a spare whose pins are shut in, and chooses
again. After that 20 slots were proved in 22 tries, and only the touched
nets changed: the sign-off's frozen check counts as many rerouted nets as the
stage touched.

Result of the stage
-------------------

From ``build/eco1/layout/reports/eco1_sites.txt`` (slow corner, extracted)::

    counter  8  group  96  mux   438 um from its ends  wire added  1594 um  setup slack 3.917 ns (4.970 before)
    counter  9  group  83  mux   518 um from its ends  wire added  1361 um  setup slack 3.746 ns (4.299 before)
    counter 15  group  73  aoi   419 um from its ends  wire added  1469 um  setup slack 2.980 ns (4.395 before)
    counter 18  group  64  aoi   434 um from its ends  wire added  1741 um  setup slack 3.664 ns (5.121 before)
    total wire added 21277 um on 118 nets

- 31 spare cells in 13 groups: 9 multiplexers, 11 AND-OR-invert gates with
  their inverters. No cell added, moved or resized.
- Farthest site: counter 9, 518 um from its ends; most wire: counter 18,
  1,741 um. Least setup slack at a changed bit: 2.980 ns (counter 15), which
  lost 1.42 ns, inside the plan's 1.5 ns.
- 118 nets touched and rerouted, 0 router violations, 0 antenna nets,
  0 wiring faults. The stage fails when it touches more nets than its bound
  (seen with a bound of 100: "118 nets touched, over the planned 100").
- Fill: ``eco/fill_eco.py`` keeps the release's fill, takes out the metal
  fill shapes within reach of a changed wire or via (702 vias added, 333
  removed), and fills that window again on the release's grid:
  25,659 fill shapes removed and 24,175 added on Metal1 to Metal5;
  TopMetal1 and TopMetal2 and the device fill are unchanged.
- Spares after the change (``scripts/spares.py --used``): 669 free cells
  (89 a21oi, 89 inv, 91 mux2 and 100 of each other kind), the farthest
  instance 178 um from a group with a free cell. The free cells of the kinds
  this change used now lie farther from the counters' region: the farthest
  instance is 430 um from a free a21oi, 427 um from a free inv and 277 um from
  a free mux2.

Sign-off of the change
----------------------

The change's own configuration (``signoff/lippe_irt_eco1.toml``) judges the
change's netlist against the patched RTL and the release DEF. Development runs
before the release run:

- eco-so1 (first stage): every check run passed except electrical, which
  found the three clears at a fanout of 9, and routing's tool row.
- eco-so2 (stage as released): lock, design, size, structure, crossings,
  equiv, antenna, frozen (7 of 7, 0 cells added, removed, resized or moved),
  coverage, bench (14 of 14), parasitics, electrical (28 of 28), corners,
  slack (63 of 63), power, placement and grid passed; routing is open on its
  tool row alone. The run was stopped there to free the machine for DRC.

The whole sign-off of the change is part of the release run so-06.
