Runs
====

One row for each run that decided something. Synthesis counts are from the
synthesis report, placed timing from the layout's own report at the slow corner
with 5% derates and 0.3 ns setup uncertainty, and routed timing from the
back end's extracted report; none of them is a sign-off figure unless the row
says so. ``runs/signoff.csv`` holds the main figures that the sign-off
command's record check compares with; it is written by
``signoff run signoff/lippe_irt.toml --record``, last in the whole release run
so-13 (``make signoff SIGNOFF_ARGS=--record``) on its own views. Hold at placement is before the clock tree and before
hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cells / area
     - Record
   * - syn-01
     - synthesis, QUEUES 2 to 8
     - 
     - 
     - 
     - 
     - 
     - 73,642 at QUEUES 4, 70,635 at 2
     - `syn-01 <syn-01.rst>`_
   * - syn-02
     - synthesis with clock gating
     - 
     - 
     - 
     - 
     - 
     - 55,742 at QUEUES 2
     - `syn-01 <syn-01.rst>`_
   * - pl-01
     - detailed placement
     - +0.94 (core_clk)
     - 
     - -0.71
     - 4
     - 
     - 68,998; core 2,268 um
     - `pl-01 <pl-01.rst>`_
   * - pl-02a
     - detailed placement, plain global placement
     - -0.40
     - 
     - 
     - 2,185
     - 
     - 55,645
     - `pl-01 <pl-01.rst>`_
   * - pl-02b
     - detailed placement, timing-driven
     - +1.21
     - 
     - 
     - 35
     - 
     - 55,645
     - `pl-01 <pl-01.rst>`_
   * - pl-03
     - detailed placement, scan stitched, spares
     - +1.11 (core_clk); -3.62 on the transmit pins, ideal references
     - -43.3 (transmit pins only)
     - -0.71
     - 41
     - 
     - 56,245; core 2,237.76 um, die 2,963.52 um, 59.6% placed
     - `pl-01 <pl-01.rst>`_
   * - syn-03
     - synthesis of the RTL as landed
     - -1.38 (synthesis estimate, settings path)
     - 
     - 
     - 
     - 
     - 59,430, 16,015 registers at QUEUES 2
     - `syn-01 <syn-01.rst>`_
   * - bench-01
     - testbench, workload run
     - 
     - 
     - 
     - 
     - 
     - 8.008 cycles per byte
     - `bench-01 <bench-01.rst>`_
   * - bench-02
     - testbench, workload run after the gap fix
     - 
     - 
     - 
     - 
     - 
     - 8.000 cycles per byte, cut-through 14.5 cycles
     - `bench-01 <bench-01.rst>`_
   * - bench-03
     - testbench, workload run, both directions counted
     - 
     - 
     - 
     - 
     - 
     - 8.000 cycles per byte, every direction
     - `bench-03 <bench-03.rst>`_
   * - rt-01
     - routed, filled, seal ring, GDS
     - +0.526 (typical), +0.588 (slow), all modes
     - 0
     - +0.079 (fast)
     - 0
     - 0 router violations
     - 59,430; core 2,268.00 um, die 2,993.76 um
     - `rt-01 <rt-01.rst>`_
   * - so-01
     - whole sign-off of rt-01
     - +0.526
     - 0
     - +0.079
     - 0
     - 0
     - 59,402 synthesized; die 8.96 mm2
     - `so-01 <so-01.rst>`_
   * - gr-01
     - global route, references timed at one corner; routed once as a check
     - +0.812 (one corner, slow); -3.634 placed, transmit pins with ideal references
     - 0 (one corner); -43.30 placed
     - +0.091 (after the global-route repair)
     - 0 at global route (198 before)
     - 0 router violations
     - 59,430; 59% placed, core 2,268.00 um
     - `gr-01 <gr-01.rst>`_
   * - rt-02
     - routed, references on output pads, capture clock from the core side
     - +0.497 (slow), +0.519 (fast), routed report
     - 0
     - +0.085 (fast)
     - 1 track on 1 edge (adjusted capacity)
     - 0 router violations
     - 59,417 synthesized; core 2,268.00 um
     - `rt-02 <rt-02.rst>`_
   * - so-02
     - whole sign-off from a clean checkout (make signoff)
     - +0.380 (slow, recovery); shift +0.814
     - 0
     - +0.042 (shift, fast)
     - 1 track on 1 edge (adjusted capacity)
     - density rules AFil.g, GFil.g failed; LVS 25 of 25
     - 59,389 synthesized; die 8.96 mm2
     - `so-02 <so-02.rst>`_
   * - so-02b
     - DRC of the refilled GDS of so-02
     - 
     - 
     - 
     - 
     - DRC 3 of 3, density rules pass
     - 
     - `so-02 <so-02.rst>`_
   * - gr-02
     - global route and route of so-02's netlist, rail stacks three cuts wide
     - +0.310 (sign-off slack)
     - 0
     - +0.063 (sign-off slack)
     - 0 at global route (1 before)
     - 0 router violations
     - 59,389 synthesized
     - `gr-02 <gr-02.rst>`_
   * - so-03
     - whole sign-off from a clean checkout, rail stacks of gr-02
     - +0.310 (slow, recovery); shift +0.890
     - 0
     - +0.063 (shift, fast)
     - 0 at global route
     - DRC 3 of 3, LVS 25 of 25
     - 59,389 synthesized; die 8.96 mm2
     - `so-03 <so-03.rst>`_
   * - so-04
     - release sign-off from a clean checkout (make signoff), SIGNOFF OPEN on the tool row alone
     - +0.310 (slow, recovery); shift +0.890
     - 0
     - +0.063 (shift, fast)
     - 0 at global route
     - DRC 3 of 3, LVS 25 of 25
     - 59,389 synthesized; die 8.96 mm2
     - `so-03 <so-03.rst>`_
   * - so-05
     - release 1.0 rebuilt from its release commit (make signoff), SIGNOFF OPEN on the tool row alone
     - +0.310 (slow, recovery); shift +0.890
     - 0
     - +0.063 (shift, fast)
     - 0 at global route
     - DRC 3 of 3, LVS 25 of 25
     - 59,389 synthesized; same DEF, netlist and figures as so-04
     - `so-05 <so-05.rst>`_
   * - eco1-01
     - change 1 on the routed release database: 31 spares wired, 118 nets rerouted
     - +0.301 (slow, recovery); least at a changed bit +2.980 (stage, slow)
     - 0
     - +0.067 (shift, fast)
     - 
     - 0 router violations, 0 antenna nets
     - 0 cells added or moved; wire +21.3 mm
     - `eco1-01 <eco1-01.rst>`_
   * - so-06
     - release 1.1: release 1.0 and change 1 signed off from a clean checkout (make signoff)
     - 1.0 +0.310, change 1 +0.301 (slow, recovery)
     - 0
     - 1.0 +0.063, change 1 +0.067 (shift, fast)
     - 0 at global route (release)
     - DRC 3 of 3, LVS 25 of 25 for both; the change's record check failed (five rows missing)
     - 59,389 synthesized (release), 59,541 (patched copy)
     - `so-06 <so-06.rst>`_
   * - eco1-02
     - change 1 routed under the clock trunks' spacing rule: the same 31 spares and 118 nets
     - +0.303 (slow, recovery, development sign-off); least at a changed bit +3.251 (stage, slow)
     - 0
     - 
     - 
     - 0 router violations; no changed wire inside a trunk's spacing (37.0 um before)
     - 0 cells added or moved; wire +23.0 mm
     - `eco1-02 <eco1-02.rst>`_
   * - so-07
     - release 1.1: release 1.0 and change 1 signed off from a clean checkout (make signoff), both SIGNOFF OPEN on the tool row alone
     - 1.0 +0.310, change 1 +0.303 (slow, recovery)
     - 0
     - 1.0 +0.063, change 1 +0.066 (shift, fast)
     - 0 at global route (release)
     - DRC 3 of 3, LVS 25 of 25 for both; record 18 of 18 for both
     - 59,389 synthesized (release), 59,541 (patched copy); change: 0 cells added or moved, 118 nets rerouted
     - `so-07 <so-07.rst>`_
   * - gr-03
     - outlines below release 1.0's square core, through the global-route stage (85% die and taller cores, 20 trials)
     - +0.417 after repair (85% die, layout estimate)
     - 0
     - +0.101 (85% die, layout estimate)
     - 16 / 22 edges over at 85%; 2 to 240 in the other trials; 0 / 0 only on the square core
     - 0 router violations on the one 85% layout routed in detail
     - 59,569 synthesized; die 7,604,629 um2 at 85%
     - `gr-03 <gr-03.rst>`_
   * - so-try
     - release 2.0 candidate, square core, development sign-off (slack, electrical, clocks) on the main build
     - +0.592 (sign-off slack)
     - 0
     - +0.056 (sign-off slack)
     - 0 / 0 at global route, 0 / 0 in the reference stage
     - 
     - 59,569 synthesized
     - `gr-03 <gr-03.rst>`_
   * - so-08
     - release 2.0: make signoff SIGNOFF_ARGS=--record from a clean checkout at 0821f05, SIGNOFF OPEN on the tool row and the missed die goal
     - +0.592 (fast, transmit pin)
     - 0
     - +0.056 (shift, fast)
     - 0 in all four global routes
     - DRC 3 of 3, LVS 25 of 25; router violations 0
     - 59,541 (size check); die 8,962,599 um2
     - `so-08 <so-08.rst>`_
   * - gr-04
     - square die of 2,751.84 um (85%): three macro arrangements and 41 runs of the nearest, through the reference stage; two routed in detail
     - +0.406 slow, +0.496 fast (S1, routed, layout extraction)
     - 0
     - +0.109 fast (S1, routed, layout extraction)
     - S1: 0 / 0 at global route, 2 / 2 in the reference stage; 1 to 4 tracks in every run of the nearest arrangement; thousands in the other two
     - 0 router violations (A'', K1, S1)
     - 59,569 synthesized; die 7,572,623 um2; 74.3% placed
     - `gr-04 <gr-04.rst>`_
   * - so-09
     - release 3.0 candidate, make signoff at 24500d2 (not a release): SIGNOFF FAIL on drc (fill density GFil.g, M2Fil.h), goals (pending row) and record; routing open on the tool row
     - closed (sign-off slack, 63 of 63)
     - 0
     - closed (sign-off slack)
     - 0 / 0 at global route, 2 / 2 in the reference stage (own check fails)
     - LVS 26 of 26; DRC 3 of 5 (two fill density rules)
     - die 7,572,623 um2
     - `so-09 <so-09.rst>`_
   * - rb-2.0
     - release 2.0 rebuilt by make backend from a clean clone of bff23cf, the layout's scripts back at 0821f05's
     - 
     - 
     - 
     - 
     - 
     - final DEF, netlist, database, GDS digest and views equal to so-08's
     - `rebuild-2.0 <rebuild-2.0.rst>`_
   * - eco2-01
     - change 2's stage on release 2.0's routed database, with a partial sign-off
     - +0.570 slow (stage's own timing); sign-off slack 63 of 63
     - 0
     - +0.241 slow (stage's own timing)
     - 
     - 0 router violations; LVS 25 of 25
     - six spares of three groups, 20 nets, 2,784 um of wire, 0 cells added or moved
     - `eco2-01 <eco2-01.rst>`_
   * - so-10
     - make signoff SIGNOFF_ARGS=--record at b1207e0: release 2.0 rebuilt (so-08's digests) and signed off again, SIGNOFF OPEN 27 passed, open routing and goals, record equal to so-08's; change 2 made, its sign-off killed three times for want of memory beside the release's (21 checks passed in the first)
     - change: slack 63 of 63
     - 0
     - change: slack 63 of 63
     - release 2.0's
     - release 2.0: DRC 3 of 3, LVS 25 of 25; change: not run to its end
     - change: cells added 0, moved 0
     - `so-10 <so-10.rst>`_
   * - bench-04
     - extra testbench in four states, before and after the five mends of release 2.1, and on fifteen faulty copies
     - 
     - 
     - 
     - 
     - 
     - 5 of 5 mend runs fail before and pass after; 9 of 9 runs pass at 86f3017; 15 of 15 faults caught
     - `bench-04 <bench-04.rst>`_
   * - gr-05
     - release 2.1 through the reference stage: release 2.0's placement settings and 14 trials
     - +0.422 (2.0's settings), +0.489 (taken), slow, reference stage
     - 0
     - +0.299 (taken)
     - 16, 11 / 13, 13 with 2.0's settings; 0, 0 / 1, 0 taken
     - 0 router violations
     - 61,443 synthesized; 52.9% at the start
     - `gr-05 <gr-05.rst>`_
   * - so-11
     - make signoff SIGNOFF_ARGS=--record at 5326783: release 2.1 built and signed off, SIGNOFF OPEN 28 passed, open routing and goals, faults 15 of 15, record written; own checks pass but the overflow check (1 track)
     - +0.607 / +0.553 / +0.562 (slow / typ / fast), sign-off
     - 0
     - +0.068 (fast), sign-off
     - 0, 0 / 1, 0
     - DRC 3 of 3, LVS 25 of 25
     - 61,443 synthesized; 52.9% at the start
     - `so-11 <so-11.rst>`_
   * - bench-05
     - extra testbench in four states: ct_late_start and ct_source_held on release 2.1's RTL and on the mended RTL, three new and two remade fault cases
     - 
     - 
     - 
     - 
     - 
     - 2 of 2 new runs fail before and pass after; 11 of 11 runs pass at 35d7f5c; 5 of 5 faults caught
     - `bench-05 <bench-05.rst>`_
   * - gr-06
     - release 2.2 through the reference stage: release 2.1's placement settings and six trials
     - +0.507 (2.1's settings), +0.504 (taken), slow, reference stage
     - 0
     - +0.319 (taken)
     - 1665, 1592 / 1666, 1609 with 2.1's settings; 0, 0 / 2, 0 taken
     - 0 router violations
     - 61,517 synthesized; 53.0% at the start
     - `gr-06 <gr-06.rst>`_
   * - so-12
     - make signoff SIGNOFF_ARGS=--record at bffa18e: release 2.2 built and signed off, SIGNOFF OPEN 28 passed, open routing and goals, faults 18 of 18, record written; own checks pass but the overflow check (2 tracks)
     - +0.607 / +0.536 / +0.543 func, +0.281 shift (slow / typ / fast), sign-off
     - 0
     - +0.041 (fast), sign-off
     - 0, 0 / 2, 0
     - DRC 3 of 3, LVS 25 of 25
     - 61,517 synthesized; 53.0% at the start
     - `so-12 <so-12.rst>`_
   * - gl-01
     - the extra testbench on so-12's final netlist (make bench-extra-netlist), and on so-11's as its bad input
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 runs pass; on so-11's netlist ct_late_start and ct_source_held fail
     - `gl-01 <gl-01.rst>`_
   * - bench-06
     - extra testbench in four states: refused_release, written for so-12's surviving control mutant in cell_release, on the design and on the mutant
     - 
     - 
     - 
     - 
     - 
     - passes on the design, fails on the mutant (free cells 126 of 128 after the drain); 12 of 12 runs pass
     - `bench-06 <bench-06.rst>`_
   * - bench-07
     - extra testbench in four states: ct_short_preamble, preambles of 2 to 28 dibits behind a local frame, on release 2.2's select and on the mend
     - 
     - 
     - 
     - 
     - 
     - 82 failures on release 2.2's select (delimiter first, bursts without a delimiter, frames lost); passes on the mend; 13 of 13 runs pass
     - `bench-07 <bench-07.rst>`_
   * - gr-07
     - release 2.3 through the reference stage: release 2.2's placement settings and four trials
     - +0.367 (2.2's settings), +0.563 (taken), slow, reference stage
     - 0
     - +0.292 (taken)
     - 560, 566 / 568, 569 with 2.2's settings; 0, 1 / 0, 1 taken
     - 0 router violations
     - 61,273 synthesized; 52.9% at the start
     - `gr-07 <gr-07.rst>`_
   * - so-13
     - make signoff SIGNOFF_ARGS=--record at 103293e: release 2.3 built and signed off, SIGNOFF OPEN 28 passed, open routing and goals, faults 19 of 19, record written; own checks pass but the overflow check (1 track)
     - +0.678 / +0.603 / +0.603 func, +0.833 shift (slow / typ / fast), sign-off
     - 0
     - +0.081 (fast), sign-off
     - 0, 1 / 0, 1
     - DRC 3 of 3, LVS 25 of 25
     - 61,273 synthesized; 52.9% at the start
     - `so-13 <so-13.rst>`_
   * - gl-02
     - the extra testbench on so-13's final netlist (make bench-extra-netlist), and on so-12's as its bad input
     - 
     - 
     - 
     - 
     - 
     - 13 of 13 runs pass; on so-12's netlist ct_short_preamble, ct_preamble and ct_source_held fail
     - `gl-02 <gl-02.rst>`_
   * - bench-08
     - extra testbench in four states: bist_length and preempt_local, written for two one-line faults that passed every run, on the RTL and with each fault
     - 
     - 
     - 
     - 
     - 
     - bist_done at edge 41,130 (41,136 with the fault); free cells / 2 back at 120 after each round (114 to 90 with the fault); 15 of 15 runs pass; faults 21 of 21
     - `bench-08 <bench-08.rst>`_

The die goal of release 2.0, which runs gr-03, gr-04 and so-09 tried and
missed, has one record of its own across those runs:
`die_goal <die_goal.rst>`_.
