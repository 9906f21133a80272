# Lippe-IRT

Lippe-IRT is a four-port PROFINET IRT switch and cyclic scheduler for
motion-control drives, built as one flat chip with a 76-pad ring and eight
SRAMs in IHP SG13G2 at 100 MHz. Each port talks to an external PHY over RMII.
A rate-corrected nanosecond timer divides time into cycles with a red phase,
in which planned frames are sent or cut-through forwarded at their times, and
a green phase, in which ordinary frames are stored in a shared frame memory
and sent by priority, with IEEE 802.3br fragments across the red boundary. A
host configures the chip over SPI and reads 20 event counters, which can
clear when read.

![Layout of release 2.1: pad ring, eight SRAMs, standard cells, fill](doc/layout.png)

The picture is drawn by `flow/picture.tcl` from release 2.1's routed
database (run so-11): pad ring, the eight SRAMs, the standard cells in grey,
and the centre-channel keep-outs beside the schedule and descriptor SRAMs in
black. The chip is flat, so its sign-off timing is its flat timing.

## Targets of release 2.1

Figures of release 2.1, run so-11 (`make signoff SIGNOFF_ARGS=--record` from
a clean clone of design commit 5326783), unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line rate, slowest port direction | at most 8.0 core cycles per byte | 8.000, port 0 receive (all eight directions 8.000 on release 2.0's RTL, bench-03) | testbench `+test=workload`, so-11 | met |
| Cut-through latency | at most 21 core cycles | 14.5, the same for every frame | testbench `+test=workload`, `+test=cut_through`, so-11 | met |
| Planned size | about 32,000 cells; QUEUES 2 to 8 | 61,443 cells at QUEUES 2 | so-11 | over the estimate; QUEUES at its smallest |
| Die area | at most 8,962,600 um2 (outline fixed at RTL freeze) | 8,962,599 um2 (2,993.76 um square), 52.9% of the core at the start | so-11 | met |
| Die area of release 2.0 and later | at most 7,618,000 um2 (85% of release 1.0's) | 8,962,599 um2; best layout of release 2.0's function 7,572,623 um2 on a square die, 1 to 4 tracks of global route overflow | gr-03, gr-04, so-09 | missed, in `tb/pending` (`runs/die_goal.rst`) |
| Setup with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.607 / +0.553 / +0.562 ns (the transmit pins); shift +0.979 / +3.971 / +5.527 ns | so-11 | met |
| Hold with 5% OCV, every mode (slow / typical / fast) | closed | every mode +0.271 / +0.153 / +0.068 ns | so-11 | met |
| Recovery and removal | closed | recovery +1.350 ns (slow, the SPI arm flag's release), removal +0.281 ns (fast, port 2's capture registers) | so-11 | met |
| RMII receive and transmit against the forwarded references | closed at every corner | receive setup +2.641 ns (slow, +4.542 fast), hold +2.866 ns (fast); transmit setup +0.607 / +0.562 ns, hold +0.533 / +1.395 ns (slow / fast) | so-11 | met |
| SPI port budget and first transfer after reset | closed; first SCK rise at least 5 ns after the sixth edge | MOSI setup +1.745 ns (fast), MISO hold +2.218 ns (fast); the arm flag's release within its 5 ns bound with +1.350 ns (slow) | so-11, `make check-spi-release` | met |
| Core clock insertion delay | at most 3.5 ns from the pad | 2.455 ns to the latest register | so-11 views, own check | met |
| Static IR drop per core rail | 2% at 1.25 times the peak workload power, so 1.6% at its own power | VDD 0.41%, VSS 0.35% at 94.4 mW | so-11 | met |
| Supply current density | under 70% of the DC EM limit at 125 C | 26.1% at worst (Metal1, VSS) | so-11 currents, own check | met |
| Electrical limits | Liberty and SDC, board load 10 pF | 28 of 28 | so-11 | met |
| Antennas | clean | 0 nets; the command notes that the inputs of the bond pads and of sg13g2_IOPadOut30mA, whose LEF has no gate area, are not checked | so-11 | met |
| DRC and LVS with seal ring and fill, no waiver | clean | LVS 25 of 25; DRC 3 of 3, no marker counted (1,014 Pad.fR markers inside the pad cells noted by the command) | so-11 | met |
| Global route overflow | none before detailed routing | 0 and 0 in the global-route stage, 1 and 0 in the reference stage; detailed routing starts from the second route at 0 and ends with no violation | so-11 layout, `make check-route-overflow` | missed by 1 track, in `tb/pending` (`runs/gr-05.rst`) |
| Decap | at least 60% of free core row area | 63.1% | so-11 views, own check | met |
| Spare cells | about 1% of instances, every instance within 200 um | 100 groups, 0.87%, farthest 183 um | so-11 views, own check | met |
| Scan shift on the final netlist | every chain | 4 chains, shift length equal to the register count (4,076 each) | so-11 views, own check | met |
| BIST pass on the final netlist | all eight SRAMs | pass, 41,131 cycles | so-11 views, own check | met |
| Four-state run | every bench run on the RTL in four states | 10 of 10 runs of the locked testbench and 9 of 9 of the extra testbench | `make bench-4state`, `make bench-4state-extra` in CI at 5326783 | met |
| Cells within the locked ceiling | at most 1.5 times the planned cells | 2 of 2 | so-11 | met |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the sign-off command counts the 56 bond pads | so-11, own check | open (tool) |

`doc/signoff.rst` gives every target with its check, figure and state, and
`doc/pad_list.rst` the pad list, both generated from so-11.

## Releases

| Release | Commit | Sign-off run | Verdict | Open |
|---|---|---|---|---|
| 2.1 | 8fb1854 (see `runs/release-2.1.rst`); design commit 5326783 | so-11, `make signoff SIGNOFF_ARGS=--record` from a clean clone at 5326783 | SIGNOFF OPEN: 28 passed, none failed; faults 15 of 15; record written; the project's checks pass but the route overflow check | `route_overflow`, 1 track in one global route (`tb/pending`); `routing:top_layer`, a `tool:` row whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal. Not signed off. |
| 3.0 candidate | adedc8d, not cut | so-09, `make signoff` at 24500d2 | SIGNOFF FAIL: DRC fill density on the smaller die, the die goal row, the record | the global route gate, 1 to 4 tracks over (`runs/gr-04.rst`, `runs/die_goal.rst`). Not signed off. |
| 2.0 | 750ff69 (see `runs/release-2.0.rst`); design commit 0821f05 | so-08, `make signoff SIGNOFF_ARGS=--record` from a clean checkout at 0821f05 | SIGNOFF OPEN: 27 passed, none failed; record written | `routing:top_layer`, a `tool:` row in `tb/pending`, whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal. Not signed off. |
| 1.1 | 5ea7a9f (see `runs/release-1.1.rst`); design commit a01ffee | so-07, `make signoff` from a clean checkout at a01ffee | SIGNOFF OPEN for change 1: 30 passed, none failed (release 1.0 in the same run: 29 passed, none failed) | `lippe_irt_eco1:routing:top_layer`, a `tool:` row. Not signed off. |
| 1.0 | 076ba4d (see `runs/release-1.0.rst`) | so-04 at design commit 932e897; rebuilt at 076ba4d as so-05 with the same DEF, netlist and figures | SIGNOFF OPEN: 29 passed, none failed | `routing:top_layer`, a `tool:` row. Not signed off. |

The repository carries no tags; each release is named by its commit. To
build a release, clone its commit, link `build/` outside the checkout and run
`make signoff` (`make signoff SIGNOFF_ARGS=--record` for a release run that
writes `runs/signoff.csv`), then `make handoff RUN=NAME` for its hand-off
views (`make eco1-handoff RUN=NAME` for release 1.1 at 5ea7a9f). Change 2 was
first made in metal on release 2.0's routed database; that patch, stage,
configuration and checks stay in `eco/` and `signoff/lippe_irt_eco2.toml`,
outside the build and CI, and run at f40735c (`make eco2`, `make
signoff-eco2`, `make eco2-handoff RUN=NAME`). The square-die candidate is
built with `make signoff` at adedc8d; its findings stand in the
specification, section "Findings of the square-die candidate".

## Release 2.1

Release 2.1 is release 2.0 with change 2 in its RTL and five functional and
two sign-off mends, synthesized and laid out anew in release 2.0's outline.

- Change 2: bit 3 of `CONTROL`, `READ_CLEAR`, selects clear-on-read for the
  20 counters, so the sum of the reads equals the events counted
  (specification, "Counter reads (release 2.1)"). It is a scan register like
  every other.
- Cut-through frames leave with an even number of dibits from `tx_en`'s rise
  to the end of the delimiter (30 preamble dibits for the usual 28), also
  when they start late, with the bytes at the same 14.5-cycle latency.
- A frame already running when a cut-through window opens is stored and
  forwarded in the green phase, and the window counts a miss (design review,
  C22).
- A time step that passes several cycle starts gives one cycle start and then
  the grid's starts after the time (specification, "Cycle timer").
- A held remainder that can no longer fit is discarded under gate rule 4 and
  counted in `DROPS`, and the port's queues are served again.
- A full address table replaces the entry whose address has gone longest
  without a frame (specification, "Forwarding").
- The hand-off delivers constraints for each mode at each corner
  (`lippe_irt_MODE_CORNER.sdc`), and `make handoff` times the delivered views
  against the sign-off's timing of every mode and corner.
- The first transfer after reset needs its first SCK rise at least 5 ns after
  the sixth `clk` edge (specification, "Resets"), and the constraints bound
  the arm flag's release within it.

The locked testbench stays as the lock gives it. Change 2's four runs and one
run for each functional mend stand in the extra testbench
(`tb/lippe_irt_extra_tb.sv`); each of those runs fails with its mend taken
back (`tests/faults/`, `runs/bench-04.rst`).

## Open

- The global route overflow: the reference stage's first route ends 2 tracks
  over on two gcell edges of Metal2 in the west strip (`tb/pending`,
  `runs/gr-06.rst`). Detailed routing starts from its second route at 0 and
  ends with no violation.
- `routing:top_layer`, a `tool:` row in `tb/pending`, tried again with the
  sign-off command 1.6d in so-11: it still counts the 56 bond pads on
  TopMetal2 as signal shapes above Metal5; `make check-signal-layers` stands
  in and passes.
- The die goal of at most 7,618,000 um2: missed, in `tb/pending`, with its
  history in `runs/die_goal.rst`.
- The sign-off command runs the extra testbench only in its coverage and
  mutant checks, not in its bench check or on the netlists; `make
  bench-4state-extra` runs it on the RTL in CI, and no gate-level run of it
  was made.
- Cut-through: the late start counts on the usual 28-dibit incoming
  preamble, so behind a partner that shortens its preamble a late start can
  leave with less than one preamble nibble, down to the delimiter alone (not
  run); the locked testbench's PHY model accepts a delimiter at any dibit
  position; the remainder's discard is told apart from a head frame's by
  `cut_pending`, which rests on `ready` staying low until the gap ends, and no
  assertion checks it.
- Cycle timer: a grid start within about 1 us after a time step is skipped,
  a `CYCLE_LEN` below about 90 ns gives one cycle start per microsecond, a
  load that moves the time back waits for the old next start, and a time
  within about 1 us of 2^64 would wrap the catch-up.
- Weaknesses of release 2.0, unchanged: a receive lane stores no express frame
  while it holds a preemptable frame between fragments; the transmit window
  has +0.607 ns of setup and +0.533 ns of hold margin at the slow corner; the
  reset tree to the receive capture registers is about 7 ns deep.
- Change 2: several review rows are covered by derivation only (C6, C8, C9,
  C14, C19, C20); no run reads a counter at exactly 0xFFFE or 0xFFFF around a
  count. With `READ_CLEAR` at 0 a read followed by a clear still loses the
  counts between them, as in release 2.0 (R42).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, in two chains side by side: the design description, testbench, coverage and mutants on the RTL, then the locked and the extra testbench in four states; and synthesis, the layout through detailed placement with its floorplan check and its bad inputs, equivalence of the placed netlist with the RTL, and early sign-off of the constraints |
| `make synth`, `make layout`, `make backend` | synthesis, the layout through placement, every stage to the final GDS and views |
| `make signoff` | all of the above, then the sign-off command, the project's own checks and each check on its bad input |
| `make bench-4state`, `make bench-4state-extra` | every run of the locked or the extra testbench on the RTL in four states |
| `make bench-extra-netlist` | every run of the extra testbench on the final netlist (`EXTRA_NETLIST=` another), outside the sign-off and CI |
| `make handoff RUN=NAME` | the hand-off views with a manifest, then their timing at every mode and corner against the sign-off's |
| `make model` | the 802.3br preemption models (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`; with an empty
home folder it passed at 5326783 in 11.2 minutes (with the release run beside
it) and at 1f98ac2 in 11.0 minutes, 8 passed, 0 failed each time. Make `build/` a link to a folder outside the
checkout before you start, for example under `/var/cache`, since the layout
stages write large databases there.

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the
OpenROAD-flow-scripts platform for it (`$FLOW_HOME/platforms/ihp-sg13g2`),
the installed `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs a design off), OpenROAD with its static timer and KLayout,
Verilator, rumur for the protocol models, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, the budgets, the power plan and change 2
- `doc/interface.rst`: pins, registers and timing constants
- `doc/integration.rst`: notes for board and chip integration
- `doc/design_review.rst`: the review table
- `doc/signoff.rst`, `doc/pad_list.rst`: the sign-off checklist and the pad list (generated)
- `tb/README.rst`: the runs of the locked and the extra testbench, and the mutant survivors
- `DEVELOPERS.md`: the build folder, the locked limits, the order of work, changes after a release and the extra testbench
- `runs/README.rst`: the run table and the records of runs that decided something; `runs/die_goal.rst`, the die goal's history
- `tools/README.rst`: the tools and what each step runs
