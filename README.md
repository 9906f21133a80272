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

![Layout of release 2.3: pad ring, eight SRAMs, standard cells, fill](doc/layout.png)

The picture is drawn by `flow/picture.tcl` from release 2.3's routed
database (run so-13): pad ring, the eight SRAMs, the standard cells in grey,
and the centre-channel keep-outs beside the schedule and descriptor SRAMs in
black. The chip is flat, so its sign-off timing is its flat timing.

## Targets of release 2.3

Figures of release 2.3, run so-13 (`make signoff SIGNOFF_ARGS=--record` from
a clean clone of design commit 103293e), unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line rate, slowest port direction | at most 8.0 core cycles per byte | 8.000, port 0 receive (all eight directions 8.000 on release 2.0's RTL, bench-03) | testbench `+test=workload`, so-13 | met |
| Cut-through latency | at most 21 core cycles | 14.5, the same for every frame | testbench `+test=workload`, `+test=cut_through`, so-13 | met |
| Planned size | about 32,000 cells; QUEUES 2 to 8 | 61,273 cells at QUEUES 2 | so-13 | over the estimate; QUEUES at its smallest |
| Die area | at most 8,962,600 um2 (outline fixed at RTL freeze) | 8,962,599 um2 (2,993.76 um square), 52.9% of the core at the start | so-13 | met |
| Die area of release 2.0 and later | at most 7,618,000 um2 (85% of release 1.0's) | 8,962,599 um2; best layout of release 2.0's function 7,572,623 um2 on a square die, 1 to 4 tracks of global route overflow | gr-03, gr-04, so-09 | missed, in `tb/pending` (`runs/die_goal.rst`) |
| Setup with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.678 / +0.603 / +0.603 ns (the transmit pins); shift +0.833 / +3.949 / +5.559 ns (`sync_cycle`'s budget at slow) | so-13 | met |
| Hold with 5% OCV, every mode (slow / typical / fast) | closed | every mode +0.240 / +0.157 / +0.081 ns | so-13 | met |
| Recovery and removal | closed | recovery +0.551 ns (slow, the cycle timer's `sync_red` register), removal +0.253 ns (fast, port 1's capture registers) | so-13 | met |
| RMII receive and transmit against the forwarded references | closed at every corner | receive setup +2.691 ns (slow, +4.559 fast), hold +2.803 ns (fast); transmit setup +0.678 / +0.603 ns, hold +0.446 / +1.364 ns (slow / fast) | so-13 | met |
| SPI port budget and first transfer after reset | closed; first SCK rise at least 5 ns after the sixth edge | MOSI setup +1.627 ns (fast), MISO hold +2.211 ns (fast); the arm flag's release within its 5 ns bound with +0.905 ns (slow) | so-13, `make check-spi-release` | met |
| Core clock insertion delay | at most 3.5 ns from the pad | 2.427 ns to the latest register | so-13 views, own check | met |
| Static IR drop per core rail | 2% at 1.25 times the peak workload power, so 1.6% at its own power | VDD 0.49%, VSS 0.34% at 95.8 mW | so-13 | met |
| Supply current density | under 70% of the DC EM limit at 125 C | 21.1% at worst (Metal1, VSS) | so-13 currents, own check | met |
| Electrical limits | Liberty and SDC, board load 10 pF | 28 of 28 | so-13 | met |
| Antennas | clean | 0 nets; the command notes that the inputs of the bond pads and of sg13g2_IOPadOut30mA, whose LEF has no gate area, are not checked | so-13 | met |
| DRC and LVS with seal ring and fill, no waiver | clean | LVS 25 of 25; DRC 3 of 3, no marker counted (1,014 Pad.fR markers inside the pad cells noted by the command) | so-13 | met |
| Global route overflow | none before detailed routing | 0 and 1 in the global-route stage, 0 and 1 in the reference stage; detailed routing starts from the second route and ends with no violation | so-13 layout, `make check-route-overflow` | missed by 1 track, in `tb/pending` (`runs/gr-07.rst`) |
| Decap | at least 60% of free core row area | 63.5% | so-13 views, own check | met |
| Spare cells | about 1% of instances, every instance within 200 um | 100 groups, 0.84%, farthest 179 um | so-13 views, own check | met |
| Scan shift on the final netlist | every chain | 4 chains, shift length equal to the register count (4,078 each) | so-13 views, own check | met |
| BIST pass on the final netlist | all eight SRAMs | pass; the check reads `bist_done` high at edge 41,131, one edge after its rise at the specification's 41,130th | so-13 views, own check | met |
| Four-state run | every bench run on the RTL in four states | 10 of 10 runs of the locked testbench and 15 of 15 of the extra testbench | `make bench-4state`, `make bench-4state-extra` in CI at e9a1826 | met |
| Cells within the locked ceiling | at most 1.5 times the planned cells | 2 of 2 | so-13 | met |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the sign-off command counts the 56 bond pads | so-13, own check | open (tool) |

`doc/signoff.rst` gives every target with its check, figure and state, and
`doc/pad_list.rst` the pad list, both generated from so-13.

## Releases

| Release | Commit | Sign-off run | Verdict | Open |
|---|---|---|---|---|
| 2.3 | 1d0ffcc (see `runs/release-2.3.rst`); design commit 103293e | so-13, `make signoff SIGNOFF_ARGS=--record` from a clean clone at 103293e | SIGNOFF OPEN: 28 passed, none failed; faults 19 of 19; record written; the project's checks pass but the route overflow check | `route_overflow`, 1 track in two global routes (`tb/pending`); `routing:top_layer`, a `tool:` row whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal. Not signed off. |
| 2.2 | 64ff7eb (see `runs/release-2.2.rst`); design commit bffa18e | so-12, `make signoff SIGNOFF_ARGS=--record` from a clean clone at bffa18e | SIGNOFF OPEN: 28 passed, none failed; faults 18 of 18; record written; the project's checks pass but the route overflow check | `route_overflow`, 2 tracks in one global route (`tb/pending`); `routing:top_layer`, a `tool:` row whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal. Not signed off. |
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

## Release 2.3

Release 2.3 is release 2.2 with one cut-through mend, synthesized and laid
out anew in the same outline (design review, C25).

- A cut-through frame starts only when its rise is taken, with the port idle
  or in the last four dibits of its gap, where the start waits for the gap's
  end. Its outgoing preamble is then never shorter than the incoming one,
  whatever the incoming length, and frames at line rate still follow each
  other. A frame that rises earlier, while the port still sends or has more
  of its gap left, is stored and forwarded in the green phase, and its
  window counts a miss (specification, "Red phase"). Release 2.2 started
  such frames late up to 52 core cycles after the rise, which left a shorter
  preamble with the delimiter first or with no delimiter.
- Placement holds the inner 200 um of each north channel to 30% cell density
  and pads the cells of the cycle timer and the host registers by three
  sites a side, which keeps the new netlist's global routes within 1 track of
  the adjusted capacity (`runs/gr-07.rst`).

The extra testbench's run `ct_short_preamble` fails on release 2.2's select
and with the fault `late_start_restored`, and passes on the mend
(`runs/bench-07.rst`). `ct_preamble` and `ct_source_held` now expect a frame
that came before the gap's last four dibits to be stored.

Release 2.2's and 2.1's changes are described in `runs/release-2.2.rst`,
`runs/release-2.1.rst` and the specification.

## Tests added after release 2.3

Two one-line faults of the RTL passed every run, and the extra testbench has
a run for each (`runs/bench-08.rst`). The RTL and the layout are release
2.3's.

- `bist_length`: the specification's Modes section now gives the memory
  test's length, with `bist_done` rising at the 41,130th `clk` edge counted
  from the first that takes `bist_en` at 1. The run checks that edge in two
  tests, and fails with the fault `drain_count_kept`, whose later drains
  last two cycles longer (edge 41,136).
- `preempt_local`: five frames cut on port 0, each resumed in the next green
  phase behind a local frame of the same port. The run checks every fragment
  and that every cell is free after each round, and fails with the fault
  `continue_keeps_local`, whose continuation keeps the local frame's flag,
  walks its cells by number and releases none.

The sign-off command's fault check passed 21 of 21.

## Open

- The global route overflow: the second route of the global-route stage and
  that of the reference stage, from which detailed routing starts, each end
  1 track over on one gcell edge, while both first routes end at 0
  (`tb/pending`, `runs/gr-07.rst`). Detailed routing ends with no violation.
- `routing:top_layer`, a `tool:` row in `tb/pending`, tried again with the
  sign-off command 1.6d in so-13: it still counts the 56 bond pads on
  TopMetal2 as signal shapes above Metal5; `make check-signal-layers` stands
  in and passes.
- The die goal of at most 7,618,000 um2: missed, in `tb/pending`, with its
  history in `runs/die_goal.rst`.
- The sign-off command runs the extra testbench only in its coverage and
  mutant checks, not in its bench check or on the netlists; `make
  bench-4state-extra` runs it on the RTL in CI, and `make
  bench-extra-netlist` ran it once on release 2.3's final netlist, outside
  CI and without delays (13 of 13, `runs/gl-02.rst`).
- Cut-through: an incoming preamble shorter than one nibble, which a
  100BASE-X receive PHY does not deliver, leaves a start held to the end of
  the gap equally short, since the outgoing preamble can then be no longer
  than the incoming one (not run); `ct_short_preamble` finds the edge
  between a start and a stored frame only to one reference period (141 to
  161 ns before the gap's end); the locked testbench's PHY model accepts a
  delimiter at any dibit position; the remainder's discard is told apart from a head frame's by
  `cut_pending`, which rests on `ready` staying low until the gap ends, and no
  assertion checks it.
- The runs `bist_length` and `preempt_local` were not run on a netlist.
  The reference model's check of held frames does not know the bound on the
  remainder's time in the Green phase's rule 3, so it fails a frame that the
  gate rightly holds; `preempt_local` times its cut frames clear of that case
  (`tb/README.rst`).
- The mutant check of so-13 caught 28 of 30 and 18 of 20; its four
  survivors are release 2.0's (`tb/README.rst`).
- Cycle timer: a grid start within about 1 us after a time step is skipped,
  a `CYCLE_LEN` below about 90 ns gives one cycle start per microsecond, a
  load that moves the time back waits for the old next start, and a time
  within about 1 us of 2^64 would wrap the catch-up.
- Weaknesses of release 2.0, unchanged: a receive lane stores no express frame
  while it holds a preemptable frame between fragments; the transmit window
  has +0.678 ns of setup and +0.446 ns of hold margin at the slow corner
  (so-13); the reset tree to the receive capture registers is about 7 ns
  deep.
- Thin margins of release 2.3 (so-13): hold +0.081 ns at the fast corner
  (scan data between two address table entries), and recovery +0.551 ns at
  the slow corner (the cycle timer's `sync_red` register).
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
home folder it passed at e9a1826 in 16.7 minutes, 8 passed, 0 failed. Make `build/` a link to a folder outside the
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
