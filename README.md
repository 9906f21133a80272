# Lippe-IRT

Lippe-IRT is a four-port PROFINET IRT switch and cyclic scheduler for
motion-control drives, built as one flat chip with a 76-pad ring and eight
SRAMs in IHP SG13G2 at 100 MHz. Each port talks to an external PHY over RMII.
A rate-corrected nanosecond timer divides time into cycles with a red phase,
in which planned frames are sent or cut-through forwarded at their times, and
a green phase, in which ordinary frames are stored in a shared frame memory
and sent by priority, with IEEE 802.3br fragments across the red boundary. A
host configures the chip over SPI.

![Layout of the final database: pad ring, eight SRAMs, standard cells, fill](doc/layout.png)

The picture is drawn by `flow/picture.tcl` from the routed database of the
release run so-04: pad ring, the eight SRAMs, the standard cells in grey, and the
centre-channel keep-outs beside the schedule and descriptor SRAMs in black.

**State.** Release 1.1 is release 1.0's routed database with change 1, a
metal-only ECO after which a counter keeps a count that meets a host clear
(at commit 5ea7a9f; `runs/eco1-01.rst`, `runs/eco1-02.rst`). Run so-07, `make signoff`
from a clean checkout at commit a01ffee, rebuilt release 1.0 with the same
DEF, netlist and figures and printed SIGNOFF OPEN for it, then made the
change and printed SIGNOFF OPEN for it too: 30 checks passed (DRC, LVS,
equivalence with the patched RTL, frozen with no cell added, removed, resized
or moved, record, slack, electrical, gate-level simulation, mutants and the
rest), none failed, and routing is open on its tool row alone. The project's
checks passed on both databases and each failed on its bad input. The table
below gives release 1.0's figures, and `runs/so-07.rst` compares them with
the change's.
The whole sign-off of release 1.0, run so-04 at commit 932e897, printed
SIGNOFF OPEN: 29 checks passed, none failed, and one item is open. That item is a limit of the sign-off command
itself, listed in `tb/pending` with a reason that starts with `tool:`.
The layer check counts the 56 signal ports' bond pads on TopMetal2 as signal
shapes above Metal5. The floorplan check's layer test on the routed DEF
(`make check-signal-layers`) stands in and passes: every routed signal wire
lies on Metal1 to Metal5. Every own check passed, and each failed on its bad
input. The tool row was tried again with the sign-off command 1.6d in so-07
and still counts the bond pads. The verdict is therefore not SIGNOFF PASS,
for either release; see `runs/so-03.rst` and `runs/so-07.rst`.

![Change 1: the counters' region with the wired spares and the 118 rerouted nets highlighted](doc/eco1_nets.png)

The picture of change 1 is drawn by `eco/picture_eco1.tcl` from the change's
routed database in run so-07.

## Releases

| Release | Commit | Sign-off run | Verdict | Open |
|---|---|---|---|---|
| 1.1 | 5ea7a9f (see `runs/release-1.1.rst`); design commit a01ffee | so-07, `make signoff` from a clean checkout at a01ffee | SIGNOFF OPEN for change 1: 30 passed, none failed (release 1.0 in the same run: 29 passed, none failed) | `lippe_irt_eco1:routing:top_layer`, a `tool:` row in `tb/pending`; its stand-in `make check-signal-layers` passes. A clear that meets a count at 0xFFFF is judged by equivalence alone (R39); a read followed by a clear still loses counts (R42). Not signed off. |
| 1.0 | 076ba4d (see `runs/release-1.0.rst`) | so-04, `make signoff` from a clean checkout at design commit 932e897; rebuilt at 076ba4d as so-05 with the same DEF, netlist and figures | SIGNOFF OPEN: 29 passed, none failed | `routing:top_layer`, a `tool:` row in `tb/pending`; its stand-in `make check-signal-layers` passes. Not signed off. |

The repository carries no tags; each release is named by its commit. A
release is rebuilt from a clean checkout of its commit with `make signoff`
(which at 5ea7a9f rebuilds release 1.0 and then makes and signs off change 1
on it), and `make handoff RUN=NAME`, or `make eco1-handoff RUN=NAME` for
release 1.1, at the same commit writes its hand-off views. Since change 1
became part of the RTL, the main build no longer carries the change's patch,
stage, configuration or CI step: they stand at 5ea7a9f, and their records in
`runs/eco1-01.rst`, `runs/eco1-02.rst` and `runs/so-07.rst`.

Between 932e897 and release 1.0 no input of the layout or of the sign-off
changed: `git diff --stat 932e897 076ba4d -- rtl constraints flow tools signoff
tb design.json scripts Makefile model` lists only `tb/README.rst`, which no
stage reads. `runs/release-1.0.rst` gives the comparison, and
`runs/handoff-1.0.rst` the hand-off manifest of the release database.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line rate, slowest port direction | at most 8.0 core cycles per byte | 8.000 | testbench `+test=workload`, so-04 | met |
| Cut-through latency | at most 21 core cycles | 14.5, the same for every frame | testbench `+test=workload`, `+test=cut_through`, so-04 | met |
| Planned size | about 32,000 cells; QUEUES 2 to 8 | 59,389 cells at QUEUES 2 | so-04 | over the estimate; QUEUES at its smallest |
| Die area, outline fixed at RTL freeze | at most 8,962,600 um2 | 8,962,599 um2 (2,993.76 um square) | so-04 | met |
| Setup with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.310 / +0.514 / +0.521 ns; shift +0.890 / +3.907 / +5.476 ns | so-04 | met |
| Hold with 5% OCV, every mode (slow / typical / fast) | closed | func and bist +0.262 / +0.166 / +0.086 ns; shift +0.262 / +0.144 / +0.063 ns | so-04 | met |
| RMII receive and transmit against the forwarded references | closed at both corners | receive setup +2.70 ns (slow, worst +4.56 fast), hold +2.88 ns (fast); transmit setup +0.57 / +0.52 ns, hold +0.61 / +1.45 ns (slow / fast) | so-04 | met |
| Core clock insertion delay | at most 3.5 ns from the pad | 2.566 ns to the latest register | so-04 views, own check | met |
| Static IR drop per core rail | 2% at 1.25 times the peak workload power, so 1.6% at its own power | VDD 0.45%, VSS 0.37% at 94.5 mW | so-04 | met |
| Supply current density | under 70% of the DC EM limit at 125 C | 22.5% at worst (Metal1, VDD) | so-04 currents, own check | met |
| Electrical limits | Liberty and SDC, board load 10 pF | 28 of 28; the reference pads on sg13g2_IOPadOut30mA stay within their tables | so-04 | met |
| Antennas | clean | 0 nets | so-04 | met |
| DRC and LVS with seal ring and fill, no waiver | clean | LVS 25 of 25; DRC 3 of 3, no marker counted (1,014 Pad.fR markers inside the pad cells noted by the command) | so-04 | met |
| Global route overflow | none before detailed routing | 0 in both global routes of the global-route stage and in the reference stage (198 tracks before gr-01, 1 before gr-02) | so-04 layout | met |
| Decap | at least 60% of free core row area | 63.7% | so-04 views, own check | met |
| Spare cells | about 1% of instances, every instance within 200 um | 100 groups, 0.86%, farthest 178 um | so-04 views, own check | met |
| Scan shift on the final netlist | every chain | 4 chains, shift length equal to the register count (4,004/4,004/4,004/4,003) | so-04 views, own check | met |
| BIST pass on the final netlist | all eight SRAMs | pass, 41,131 cycles | so-04 views, own check | met |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5; the sign-off command counts the 56 bond pads | so-04, own check | open (tool) |

The chip is flat, so the timing of the whole sign-off is its flat timing;
there is no separate hierarchy to time across. Core 2,268.00 um square.
`doc/signoff.rst` gives every target with its check, figure and state, and
`doc/pad_list.rst` the pad list, both generated from so-04.

## Status

- **RTL freeze and one change after it.** The RTL was frozen at commit
  3d88d56. After the first whole sign-off (so-01) found the reference pad
  pins at 10.39 pF, past the bidirectional pad's tables, the references were
  moved to output pads and the receive capture registers to a clock taken
  from the core side of each reference (commit fcec3dd). The change was
  reviewed before it was built (design review, R28 to R35).
- **Testbench.** Nine runs pass on the RTL and on the synthesized and final
  netlists (gate-level simulation 18 of 18 in so-04). Coverage passes, and the
  mutant check catches 28 of 30 and 18 of 20 in control logic (bars 26 and
  14); `tb/README.rst` gives the four survivors, each equivalent with the
  argument. The sign-off runs the bench in Verilator; `make bench-4state`
  runs all nine in four states, where they pass since the reset run holds
  the chip's assertions off until its first reset has ended (they had checked
  registers still X before it).
- **Record.** `runs/signoff.csv` was written by the sign-off command's
  `--record` on so-04's views in its checkout.
- **Hand-off.** `make handoff RUN=NAME` builds the views of the release
  database into `build/handoff/` with a manifest of checksums.
  The manifests of each release stand in `runs/handoff-*.rst`.
- **Weaknesses.** The transmit window has about 0.5 ns of margin on each side
  at the slow corner and depends on each divider and its delay cells standing
  at their pad. A receive lane stores no express frame while it holds a
  preemptable frame between fragments. The hand-off SPEF is extracted with
  the kit's max, nom and min rules, while the sign-off command scales its
  nominal rules by 1.12 and 0.88.
- **Weaknesses of change 1.** No counter reaches 0xFFFF in any run, so the
  stop there and a clear that meets a count at 0xFFFF are judged on the
  netlist by equivalence with the patched RTL alone (design review, R39).
  Clears with data other than 0, a transfer cut short, another command byte
  and a write to `HOST_CELLS` during a count are not raced (R49). A read
  followed by a clear still removes the counts made between them, in both
  releases (R42). The change used the free a21oi, inv and mux2 cells nearest
  the counters: the farthest instance now lies 430 um from a free a21oi and
  427 um from a free inv, though still 178 um from a group with a free cell.
  The change's new wires run within 1 um of the clock trunk
  `clknet_7_10__f` for 275 um, outside its non-default spacing, which adds
  about 9 fF to the trunk and moves the worst setup path's launch by some
  7 ps (`runs/eco1-02.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: design description and testbench on the RTL, the testbench in four states, synthesis, the layout through detailed placement with its floorplan check, equivalence of the placed netlist with the RTL, early sign-off of the constraints on the placed DEF |
| `make synth` | synthesis to `build/syn/lippe_irt.v` |
| `make layout` | floorplan, pad ring, macros, power grid, scan, placement, spares, picture and floorplan check |
| `make signoff` | every stage to the final GDS and views, then the sign-off command, the project's own checks with their logs, and each check on its bad input, the counter race on four faulty copies of the RTL among them |
| `make bench-4state` | every testbench run on the RTL in four states |
| `make checks`, `make checks-fail` | the project's own checks, and each of them on its bad input |
| `make handoff RUN=NAME` | the hand-off views in `build/handoff/` from the final database: GDS, netlists, LEF, Liberty, SPEF, SDC of each mode, pad list, manifest |
| `make model` | the 802.3br preemption models (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`. Make `build/` a
link to a folder outside the checkout before you start, for example under
`/var/cache`, since the layout stages write large databases there.

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the
OpenROAD-flow-scripts platform for it (`$FLOW_HOME/platforms/ihp-sg13g2`),
the installed `signoff` command, OpenROAD and KLayout, Verilator, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. rumur runs the protocol models.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, the budgets and the power plan
- `doc/interface.rst`: pins, registers and timing constants
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for board and chip integration
- `doc/signoff.rst`: the sign-off checklist of the release run (generated)
- `doc/pad_list.rst`: the pad list (generated)
- `tb/README.rst`: the testbench runs and the mutant survivors
- `DEVELOPERS.md`: the build folder, the locked limits, the order of work and how a change after a release is made
- `runs/README.rst`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools and what each step runs
