# Lippe-IRT

Lippe-IRT is a four-port PROFINET IRT switch and cyclic scheduler for
motion-control drives, built as one flat chip with a 76-pad ring and eight
SRAMs in IHP SG13G2 at 100 MHz. Each port talks to an external PHY over RMII.
A rate-corrected nanosecond timer divides time into cycles with a red phase,
in which planned frames are sent or cut-through forwarded at their times, and
a green phase, in which ordinary frames are stored in a shared frame memory
and sent by priority, with IEEE 802.3br fragments across the red boundary. A
host configures the chip over SPI and reads 20 event counters.

![Layout of release 2.0: pad ring, eight SRAMs, standard cells, fill](doc/layout.png)

The picture is drawn by `flow/picture.tcl` from release 2.0's routed
database (run so-08): pad ring, the eight SRAMs, the standard cells in grey,
and the centre-channel keep-outs beside the schedule and descriptor SRAMs in
black. The chip is flat, so its sign-off timing is its flat timing.

## Targets of release 2.0

Figures of release 2.0, run so-08, unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line rate, slowest port direction | at most 8.0 core cycles per byte | 8.000, port 0 receive (all eight directions 8.000) | testbench `+test=workload`, bench-03 | met |
| Cut-through latency | at most 21 core cycles | 14.5, the same for every frame | testbench `+test=workload`, `+test=cut_through`, so-08 | met |
| Planned size | about 32,000 cells; QUEUES 2 to 8 | 59,569 cells at QUEUES 2 | so-08 | over the estimate; QUEUES at its smallest |
| Die area | at most 8,962,600 um2 (outline fixed at RTL freeze) | 8,962,599 um2 (2,993.76 um square) | so-08 | met |
| Die area of release 2.0 | at most 7,618,000 um2 (85% of release 1.0's) | 8,962,599 um2 released; best layout 7,572,623 um2 on a square die, 1 to 4 tracks of global route overflow | gr-03, gr-04, so-09 | missed, in `tb/pending` (`runs/die_goal.rst`) |
| Setup with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.700 / +0.605 / +0.592 ns (the transmit pins); shift +0.827 / +3.942 / +5.530 ns | so-08 | met |
| Hold with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.245 / +0.147 / +0.062 ns; shift +0.216 / +0.113 / +0.056 ns | so-08 | met |
| Recovery and removal | closed | recovery +1.683 ns (slow), removal +0.345 ns (fast, port 3's capture registers) | so-08 | met |
| RMII receive and transmit against the forwarded references | closed at every corner | receive setup +2.709 ns (slow, +4.562 fast), hold +2.869 ns (fast); transmit setup +0.700 / +0.592 ns, hold +0.482 / +1.341 ns (slow / fast), changes 2.48 ns to 6.41 ns after the reference edge in the PHY's 2 ns to 7 ns | so-08 | met |
| SPI port budget | closed | MOSI and `spi_cs_n` setup +1.589 ns (typical), MISO hold +2.061 ns (fast) | so-08 | met |
| Core clock insertion delay | at most 3.5 ns from the pad | 2.529 ns to the latest register | so-08 views, own check | met |
| Static IR drop per core rail | 2% at 1.25 times the peak workload power, so 1.6% at its own power | VDD 0.48%, VSS 0.35% at 94.6 mW | so-08 | met |
| Supply current density | under 70% of the DC EM limit at 125 C | 24.6% at worst (Metal1, VDD) | so-08 currents, own check | met |
| Electrical limits | Liberty and SDC, board load 10 pF | 28 of 28; the reference pads on sg13g2_IOPadOut30mA stay within their tables | so-08 | met |
| Antennas | clean | 0 nets; the command notes that the inputs of the bond pads and of sg13g2_IOPadOut30mA, whose LEF has no gate area, are not checked | so-08 | met |
| DRC and LVS with seal ring and fill, no waiver | clean | LVS 25 of 25; DRC 3 of 3, no marker counted (1,014 Pad.fR markers inside the pad cells noted by the command) | so-08 | met |
| Global route overflow | none before detailed routing | 0 in both global routes of the global-route stage and in both of the reference stage | so-08 layout, `make check-route-overflow` | met |
| Decap | at least 60% of free core row area | 63.1% | so-08 views, own check | met |
| Spare cells | about 1% of instances, every instance within 200 um | 100 groups, 0.88%, farthest 180 um | so-08 views, own check | met |
| Scan shift on the final netlist | every chain | 4 chains, shift length equal to the register count (4,004/4,004/4,004/4,003) | so-08 views, own check | met |
| BIST pass on the final netlist | all eight SRAMs | pass, 41,131 cycles | so-08 views, own check | met |
| Four-state run | every bench run on the RTL in four states | 10 of 10 pass | `make bench-4state` in CI at 0821f05 | met |
| Cells within the locked ceiling | at most 1.5 times the planned cells | 59,541 synthesized cells counted by the size check, 2 of 2 | so-08 | met |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the sign-off command counts the 56 bond pads | so-08, own check | open (tool) |

`doc/signoff.rst` gives every target with its check, figure and state, and
`doc/pad_list.rst` the pad list, both generated from so-08. Release 2.0 was
rebuilt from the main line with the same DEF, netlist, database, GDS and
views (`runs/rebuild-2.0.rst`).

## Releases

| Release | Commit | Sign-off run | Verdict | Open |
|---|---|---|---|---|
| 2.1 | not cut | so-10 (`runs/so-10.rst`), in progress | change 2 made and partly signed off; its whole sign-off not finished | see "Open" below. Not signed off. |
| 3.0 candidate | adedc8d, not cut | so-09, `make signoff` at 24500d2 | SIGNOFF FAIL: DRC fill density on the smaller die, the die goal row, the record | the global route gate, 1 to 4 tracks over (`runs/gr-04.rst`, `runs/die_goal.rst`). Not signed off. |
| 2.0 | 750ff69 (see `runs/release-2.0.rst`); design commit 0821f05 | so-08, `make signoff SIGNOFF_ARGS=--record` from a clean checkout at 0821f05 | SIGNOFF OPEN: 27 passed, none failed; record written | `routing:top_layer`, a `tool:` row in `tb/pending`, whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal. Not signed off. |
| 1.1 | 5ea7a9f (see `runs/release-1.1.rst`); design commit a01ffee | so-07, `make signoff` from a clean checkout at a01ffee | SIGNOFF OPEN for change 1: 30 passed, none failed (release 1.0 in the same run: 29 passed, none failed) | `lippe_irt_eco1:routing:top_layer`, a `tool:` row. Not signed off. |
| 1.0 | 076ba4d (see `runs/release-1.0.rst`) | so-04 at design commit 932e897; rebuilt at 076ba4d as so-05 with the same DEF, netlist and figures | SIGNOFF OPEN: 29 passed, none failed | `routing:top_layer`, a `tool:` row. Not signed off. |

The repository carries no tags; each release is named by its commit. To
build a release, clone its commit, link `build/` outside the checkout and run
`make signoff` (`make signoff SIGNOFF_ARGS=--record` for a release run that
writes `runs/signoff.csv`), then `make handoff RUN=NAME` for its hand-off
views (`make eco1-handoff RUN=NAME` for release 1.1 at 5ea7a9f). On the main
line `make signoff` rebuilds release 2.0, signs it off, and then makes
change 2 on its routed database and signs that off (`make signoff-eco2`
alone once release 2.0 is built; `make eco2-handoff RUN=NAME` for its
views). The square-die candidate is built with `make signoff` at adedc8d;
its findings stand in the specification, section "Findings of the
square-die candidate".

## Release 2.1: counter reads that clear

Release 2.1 is release 2.0 with change 2, made in metal on release 2.0's
routed database. Bit 3 of `CONTROL`, `READ_CLEAR`, reserved and 0 in release
2.0, selects clear-on-read for the 20 counters: at 1 a counter read clears
the counts that it returns and keeps a count of its fetch cycle, and a
counter write is ignored, so the sum of the reads equals the events counted
(specification, "Counter reads (release 2.1)"; design review, C1 to C22).
The patch (`eco/eco2.patch`) applies to a copy of release 2.0's RTL and
bench, which stay as they are. The stage (`eco/eco2.tcl`) wires six spares of
three groups on 20 nets, with no cell added or moved: `READ_CLEAR` takes a
spare register, which is on no scan chain, with its group's multiplexer to
hold it (`runs/eco2-01.rst`). The change is equivalent to the patched RTL.

Run so-10, `make signoff SIGNOFF_ARGS=--record` from a clean clone at
b1207e0, rebuilt release 2.0 with so-08's DEF, netlist and GDS digest and
signed off release 2.0 and the change side by side. The change's sign-off
passed its first 21 checks (bench 16 of 16, equivalence, frozen 7 of 7,
slack 63 of 63, electrical 28 of 28 and the rest) and was then killed when the
machine ran out of memory; the change's own checks on its views passed
(scan shift through four chains 4,004/4,004/4,004/4,003, BIST 41,131 cycles,
changed wires clear of the clock trunks' spacing), and each new bench run
failed on a faulty copy of the patched RTL. `make signoff` now runs the
sign-offs one after the other. Started twice more beside the release's
sign-off, the change's sign-off was killed for want of memory each time, so
its whole sign-off has not run, and release 2.1 is not cut.

## Open

- Release 2.1's whole sign-off (DRC, LVS, gate-level simulation, mutants,
  IR and the record on the changed views), and its hand-off views.
- `routing:top_layer` of `lippe_irt` and `lippe_irt_eco2`: `tool:` rows in
  `tb/pending`. The sign-off command counts the 56 bond pads on TopMetal2
  as signal shapes above Metal5; `make check-signal-layers` stands in and
  passes on both layouts.
- The die goal of at most 7,618,000 um2: missed, in `tb/pending`, with its
  history in `runs/die_goal.rst`.
- Weaknesses of release 2.0, unchanged in 2.1: a receive lane stores no
  express frame while it holds a preemptable frame between fragments; the
  transmit window has +0.700 ns of setup and +0.482 ns of hold margin at the
  slow corner; the reset tree to the receive capture registers is about 7 ns
  deep. A frame in progress when a cut-through window opens made the window's
  ports send a preamble with no delimiter in the bench of change 2 (design
  review, C22), not traced.
- Change 2: `READ_CLEAR` is on no scan chain, so capture patterns must treat
  it as unknown; the change's four runs are not run in four states; several
  review rows are covered by derivation only (C6, C8, C9, C11, C14, C19, C20);
  no run reads a counter at exactly 0xFFFE or 0xFFFF around a count. With
  `READ_CLEAR` at 0 a read followed by a clear still loses the counts between
  them, as in release 2.0 (R42).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, in two chains side by side: the design description, testbench, coverage and mutants on the RTL, then the testbench in four states; and synthesis, the layout through detailed placement with its floorplan check and its bad inputs, equivalence of the placed netlist with the RTL, early sign-off of the constraints, and the design description and testbench of change 2's patched copy |
| `make synth`, `make layout`, `make backend` | synthesis, the layout through placement, every stage to release 2.0's final GDS and views |
| `make eco2` | change 2 on release 2.0's routed database: the patched copy and its synthesis, the metal-only stage, its GDS, views and picture |
| `make signoff` | all of the above, then the sign-off command on release 2.0 and on change 2, one after the other, the project's own checks on each, and each check and each of change 2's bench runs on its bad input |
| `make bench-4state` | every testbench run on the RTL in four states |
| `make handoff RUN=NAME`, `make eco2-handoff RUN=NAME` | the hand-off views of release 2.0 or of change 2 with a manifest |
| `make model` | the 802.3br preemption models (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`; it passed at
b1207e0 in 15.5 minutes with an empty home folder, 8 passed, 0 failed, with
the release run beside it. Make `build/` a link to a folder outside the
checkout before you start, for example under `/var/cache`, since the layout
stages write large databases there.

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the
OpenROAD-flow-scripts platform for it (`$FLOW_HOME/platforms/ihp-sg13g2`),
the installed `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs a design off), OpenROAD and KLayout, Verilator, rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, the budgets, the power plan and change 2
- `doc/interface.rst`: pins, registers and timing constants
- `doc/integration.rst`: notes for board and chip integration
- `doc/design_review.rst`: the review table
- `doc/signoff.rst`, `doc/pad_list.rst`: the sign-off checklist and the pad list (generated)
- `tb/README.rst`: the testbench runs and the mutant survivors
- `DEVELOPERS.md`: the build folder, the locked limits, the order of work and how a change after a release is made
- `runs/README.rst`: the run table and the records of runs that decided something; `runs/die_goal.rst`, the die goal's history
- `tools/README.rst`: the tools and what each step runs
