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
release run so-08: pad ring, the eight SRAMs, the standard cells in grey, and the
centre-channel keep-outs beside the schedule and descriptor SRAMs in black.

**State.** Release 2.0 is release 1.1's function with change 1 folded into
the RTL, laid out afresh on release 1.0's outline. Its job was a die of at
most 7,618,000 um2, 85% of release 1.0's; that goal is missed. The outline at
85% (core 2,268.00 x 1,814.40 um, die 7,604,629 um2) left 16 gcell edges over
the global router's adjusted capacity, and neither 20 floorplan and placement
trials at that outline nor any taller core below the square one ended with
none (`runs/gr-03.rst`; specification, "Die and core size"). Release 2.0
therefore keeps the square core of 2,268.00 um and the die of 8,962,599 um2,
and the goal stands in `tb/pending` with its best figure.

Run so-08, `make signoff SIGNOFF_ARGS=--record` from a clean checkout at
design commit 0821f05, printed SIGNOFF OPEN: 27 checks passed (DRC, LVS, equivalence, slack in
every mode and corner, electrical, IR, gate-level simulation, mutants and the
rest), none failed, record wrote its 16 figures to `runs/signoff.csv`, and
two items are open.
The open items are two rows of `tb/pending`. `routing:top_layer` is a limit
of the sign-off command itself, with a reason that starts with `tool:`: the
layer check counts the 56 signal ports' bond pads on TopMetal2 as signal
shapes above Metal5. The floorplan check's layer test on the routed DEF
(`make check-signal-layers`) stands in and passes: every routed signal wire
lies on Metal1 to Metal5. The row was tried again in so-08 and still counts
the bond pads. `goals:die_area_um2` is the missed die goal. The verdict is
therefore not SIGNOFF PASS. Every own check passed, and each failed on its
bad input; `runs/so-08.rst` compares the release with release 1.1.

**Release 3.0 candidate.** The next job was the same function on a square
die of at most 7,618,000 um2. The main build now lays out that candidate: a
die of 2,751.84 um square (7,572,623 um2) with a core of 2,026.08 um at
65.6% starting utilization, a derivative's own outline (specification, "Die
and core size"), the global router's layer adjustments derived from the
layers' pin access (specification, "Global routing capacity"), and the frame
banks in rows along the north and south edges (specification, "Macro
placement"). Three arrangements of different topology were built; the
nearest routes in detail with no violation and meets timing in its trials,
but in every one of its 41 runs at least one of the four global routes ended
over the derived capacity at the inner ends of the schedule SRAMs, by 1 to 4
tracks in its best variants (`runs/gr-04.rst`).
That is the gate that detailed routing starts from, so no release 3.0 was
cut: release 2.0 stays the product, and the die goal stays in `tb/pending`
with its best square figure. Build release 2.0 from its commit, as the table
below says; `make signoff` on the main build signs off the candidate, whose
route-overflow check fails. A sign-off of the candidate at 24500d2 (run
so-09, `runs/so-09.rst`, not a release) printed SIGNOFF FAIL: LVS, slack in
every mode and corner, electrical, IR (0.40% / 0.33%), gate-level
simulation and mutants passed, but DRC failed two fill density rules
(GatPoly globally, Metal2 in three 800 um windows) that the fill stage,
sized for release 2.0's die, does not meet on the smaller one; routing stays
open on the `tool:` row. The candidate's
layout is `doc/layout_candidate.png`.

## Releases

| Release | Commit | Sign-off run | Verdict | Open |
|---|---|---|---|---|
| 3.0 | not cut | none; the candidate's runs are in `runs/gr-04.rst` | the nearest arrangement misses the global-route gate by 1 to 4 tracks | the die goal, in `tb/pending`. Not signed off. |
| 2.0 | 750ff69 (see `runs/release-2.0.rst`); design commit 0821f05 | so-08, `make signoff SIGNOFF_ARGS=--record` from a clean checkout at 0821f05 | SIGNOFF OPEN: 27 passed, none failed; record written | `routing:top_layer`, a `tool:` row in `tb/pending`, whose stand-in `make check-signal-layers` passes; `goals:die_area_um2`, the missed die goal of 7,618,000 um2 (best layout 7,604,629 um2 with 16 edges of global route overflow; the release keeps 8,962,599 um2). Not signed off. |
| 1.1 | 5ea7a9f (see `runs/release-1.1.rst`); design commit a01ffee | so-07, `make signoff` from a clean checkout at a01ffee | SIGNOFF OPEN for change 1: 30 passed, none failed (release 1.0 in the same run: 29 passed, none failed) | `lippe_irt_eco1:routing:top_layer`, a `tool:` row in `tb/pending`; its stand-in `make check-signal-layers` passes. A clear that meets a count at 0xFFFF is judged by equivalence alone (R39); a read followed by a clear still loses counts (R42). Not signed off. |
| 1.0 | 076ba4d (see `runs/release-1.0.rst`) | so-04, `make signoff` from a clean checkout at design commit 932e897; rebuilt at 076ba4d as so-05 with the same DEF, netlist and figures | SIGNOFF OPEN: 29 passed, none failed | `routing:top_layer`, a `tool:` row in `tb/pending`; its stand-in `make check-signal-layers` passes. Not signed off. |

The repository carries no tags; each release is named by its commit. A
release is rebuilt from a clean checkout of its commit with `make signoff`
(`make signoff SIGNOFF_ARGS=--record` for 2.0, which records its figures in
`runs/signoff.csv`; at 5ea7a9f `make signoff` rebuilds release 1.0 and then
makes and signs off change 1 on it), and `make handoff RUN=NAME`, or
`make eco1-handoff RUN=NAME` for release 1.1, at the same commit writes its
hand-off views. Since change 1 became part of the RTL, the main build no
longer carries the change's patch, stage, configuration or CI step: they
stand at 5ea7a9f, with the picture of the change, and their records in
`runs/eco1-01.rst`, `runs/eco1-02.rst` and `runs/so-07.rst`.

Between 0821f05 and release 2.0's commit, and between 932e897 and release
1.0's, no input of the layout or of the sign-off changed;
`runs/release-2.0.rst` and `runs/release-1.0.rst` give the comparisons, and
`runs/handoff-2.0.rst` and `runs/handoff-1.0.rst` the hand-off manifests.

## Targets and results

Figures of release 2.0, run so-08, unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line rate, slowest port direction | at most 8.0 core cycles per byte | 8.000 | testbench `+test=workload`, so-08 | met |
| Cut-through latency | at most 21 core cycles | 14.5, the same for every frame | testbench `+test=workload`, `+test=cut_through`, so-08 | met |
| Planned size | about 32,000 cells; QUEUES 2 to 8 | 59,569 cells at QUEUES 2 | so-08 | over the estimate; QUEUES at its smallest |
| Die area | at most 8,962,600 um2 (outline fixed at RTL freeze) | 8,962,599 um2 (2,993.76 um square) | so-08 | met |
| Die area of release 2.0 | at most 7,618,000 um2 (85% of release 1.0's) | 8,962,599 um2 released; 7,604,629 um2 laid out with 16 gcell edges of global route overflow | so-08, gr-03 | missed, in `tb/pending` |
| Die area of release 3.0, square | at most 7,618,000 um2 on a square die | 7,572,623 um2 laid out (main build), global routes 1 to 4 tracks over the derived capacity; not released | gr-04 | missed, in `tb/pending` |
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

The chip is flat, so the timing of the whole sign-off is its flat timing;
there is no separate hierarchy to time across. Core 2,268.00 um square.
`doc/signoff.rst` gives every target with its check, figure and state, and
`doc/pad_list.rst` the pad list, both generated from so-08.

## Status

- **RTL freeze and changes after it.** The RTL was frozen at commit
  3d88d56. After the first whole sign-off (so-01) found the reference pad
  pins at 10.39 pF, past the bidirectional pad's tables, the references were
  moved to output pads and the receive capture registers to a clock taken
  from the core side of each reference (commit fcec3dd; design review, R28
  to R35). Change 1, release 1.1's metal-only counter change, is part of the
  RTL since commit c9ae8f9 (design review, R36 to R52).
- **The main build, release 3.0's candidate.** Square outline, derived
  layer adjustments and the edge-row arrangement above. A fresh review of the
  floorplan (design review, R59 to R64) led to the edge zones being taken off
  after global placement, spare groups that reach every row, decap at 60.5%
  and a planned reset for the receive capture registers: a tap at the reset
  multiplexer and one branch of buf_4 repeaters per port, kept from repair,
  with the stages before the reference stage leaving the removal check there
  to it, so that it adds only the 4 or 5 delay cells a port that removal at
  the references' latency asks for (specification, "Reset of the capture
  registers"). In release 2.0 that path ran through up to 33 cells and 7 ns.
  The candidate's figures in run S1 (layout extraction, not sign-off): setup
  +0.406 / +0.496 ns (slow / fast), hold +0.250 / +0.109 ns, removal
  +0.207 ns fast, decap 63.3%, spares 118 groups with the farthest instance
  167 um away, 0 router violations; global route 0 and 0 tracks over in the
  global-route stage and 2 and 2 in the reference stage.
- **Release 2.0's layout.** The same flow as release 1.0, with three
  changes. The floorplan takes a core width and height and holds the die to
  its ceiling. Decap goes in after the placement's density zones are taken
  off. The reference stage no longer puts a fixed chain of eight delay cells
  on the functional reset at each port's capture registers: the capture
  clock reaches them about 3.5 ns after `core_clk` through the divider, its
  delay cells and the reference pad, and the reset tree to them already gives
  its release that much later, so the stage measures each port's removal
  slack and adds a delay cell only for each 0.72 ns short of the 0.35 ns
  margin (one, on port 2). The recovery check there, release 1.x's worst
  setup end at +0.310 ns, is now +5.700 ns (slow) at its worst, and the worst
  setup end is the transmit pins. The reset tree to those registers is still
  about 7 ns deep, most of it repair buffers strung in series; a shallower
  tree would need the delay cells again, which the stage then adds.
- **Testbench.** Ten runs pass on the RTL and on the synthesized and final
  netlists (gate-level simulation 20 of 20 in so-08). Coverage passes, and the mutant check catches
  28 of 30 and 18 of 20 in control logic (bars 26 and 14); `tb/README.rst` gives the survivors. The
  sign-off runs the bench in Verilator; `make bench-4state` runs all ten in
  four states. The bench, as locked, takes 61 s for its ten runs, over the
  sign-off command's 40 s guide, so the mutant check takes 12 minutes of CI.
- **Record.** `runs/signoff.csv` was written by the sign-off command's
  `--record` in the whole run so-08, on its own views.
- **CI.** `make ci` runs two chains side by side: the RTL's (design
  description, testbench, coverage and mutants on 8 jobs, then the testbench
  in four states) and the netlist's and layout's (synthesis, layout through
  detailed placement with the floorplan check and its bad inputs,
  equivalence, early sign-off). `.ci/run` passed at 24500d2 in 14.5 minutes
  with an empty home folder and nothing else running on this machine: 7
  passed, 0 failed. One after the other the same steps took 22.9 minutes at
  99b4986. The RTL chain sets the time, and in it the mutant check, 12.6
  minutes, which follows the locked bench: its ten runs take 68 s, over the
  sign-off command's 40 s guide.
- **Hand-off.** `make handoff RUN=NAME` builds the views of the release
  database into `build/handoff/` with a manifest of checksums, and copies
  the SPEF of each corner from the sign-off's own extraction of the same
  database, so the delivered SPEF gives the signed-off slack. The manifests
  of each release stand in `runs/handoff-*.rst`.
- **Weaknesses.** The transmit window has +0.700 ns of setup and +0.482 ns of hold margin at the slow corner and
  depends on each divider and its delay cells standing at their pad. A
  receive lane stores no express frame while it holds a preemptable frame
  between fragments. The reset tree to the receive capture registers is deep
  (above). The die goal is missed.
- **Weaknesses of change 1.** No counter reaches 0xFFFF in any run, so the
  stop there and a clear that meets a count at 0xFFFF are judged on the
  netlist by equivalence with the RTL alone (design review, R39). Clears
  with data other than 0, a transfer cut short, another command byte and a
  write to `HOST_CELLS` during a count are not raced (R49). A read followed
  by a clear still removes the counts made between them (R42).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, in two chains side by side: design description, testbench, coverage and mutants on the RTL, then the testbench in four states; and synthesis, the layout through detailed placement with its floorplan check, equivalence of the placed netlist with the RTL, early sign-off of the constraints on the placed DEF |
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
