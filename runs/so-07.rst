so-07: release 1.0 and change 1 from a clean checkout
=====================================================

so-07 is ``make signoff`` in a fresh clone of commit a01ffee with an empty
``build/`` linked outside the checkout, on a machine where only a CI run of the same
commit (in its first 19 minutes) and, near the end, the change's hand-off ran
beside it. It rebuilds release 1.0 from the RTL, signs
it off with its own checks, then makes change 1 on the routed database
(``make eco1``) and signs that off with ``signoff/lippe_irt_eco1.toml`` and
the project's checks on the change's views. Against so-06 the change's stage
keeps the clock trunks' spacing (``runs/eco1-02.rst``), the counter race is
stronger, ``runs/signoff.csv`` holds every figure of the change, and the
change's checks add the trunk spacing and the counter race on four faulty
copies.

Verdicts as printed
-------------------

Release 1.0::

    SIGNOFF OPEN lippe_irt (not signed off): 29 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    checks: all passed
    checks-fail: every check failed on its bad input

Change 1::

    SIGNOFF OPEN lippe_irt_eco1 (not signed off): 30 passed; open: routing;
      not applicable: rebuilt, levels, faults
    eco1 checks: all passed
    checks-fail: eco1_spares, eco1_trunk_spacing, race_release10,
      race_keep_value, race_neighbour_clear, race_stamp_clear each failed
      on its bad input

Release 1.0 again equals so-04 to so-06: final DEF sha256 098c6202...,
netlist c6608330..., GDS digest without dates bb9dcc4a7a946812, and every
figure. The change's DEF is byte for byte that of the development run
eco1-02 (sha256 0ce9b259899e8d70), and its netlist that of so-06 (153121a7...),
since the same spares join the same nets.

Change 1 in detail: frozen 7 of 7 (cells added, removed, resized and moved
0; nets rerouted 118), goals 6 of 6, record 18 of 18 (every figure of the
change now in ``runs/signoff.csv``), drc 3 of 3 (5,361 s), lvs 25 of 25,
equiv and rtl against the patched RTL, bench 14 of 14, gatesim 20 of 20
(ten runs on both netlists, with the longer counter race), mutants 28 of 30
and 18 of 20, electrical 28 of 28, slack 63 of 63, ir 2 of 2. Routing is open
on its tool row alone, with no router violation.

Own checks on the change's views (``build/eco1/checks/logs``): scan shift
4,004/4,004/4,004/4,003, BIST 41,131 cycles, reset X from cycle 256,
insertion delay 2.566 ns, port skew 20 ps, EM 22.5%, decap 63.7%, spares 100
groups with the farthest instance 178 um from a group with a free cell,
signal layers 0 failures, and no changed wire inside a clock trunk's spacing.

The counter race on the bad copies, as printed::

    race_release10        BENCH FAIL: 40 failures, first: counter race: RX_FRAMES[0], a clear 0 cycles from the count left 0, expected 1
    race_keep_value       BENCH FAIL: 40 failures, first: counter race: RX_FRAMES[0], a clear 0 cycles from the count left 2, expected 1
    race_neighbour_clear  BENCH FAIL: 16 failures, first: counter race: RX_FRAMES[1] grows from 3 to 4 after RX_FRAMES[0] in 39.37 cycles, neither none nor one a cycle
    race_stamp_clear      BENCH FAIL: 7 failures, first: counter race: RX_FRAMES[0] reads 2 in cycle 41 and 1 in cycle 42, across a write to 0x001f at offset 683

The release 1.0 copy fails at offset 0 on all 20 counters and in the clear
from 0 on all 20; the patched copy passes (bench 14 of 14 above).

Before and after
----------------

Sign-off figures of the release (so-07, first part) and of change 1 (so-07,
second part). Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Change 1
   * - Setup, func and bist
     - +0.310 / +0.514 / +0.521
     - +0.303 / +0.514 / +0.521
   * - Setup, shift
     - +0.890 / +3.907 / +5.476
     - +0.890 / +3.906 / +5.476
   * - Hold, func and bist
     - +0.262 / +0.166 / +0.086
     - +0.262 / +0.166 / +0.087
   * - Hold, shift
     - +0.262 / +0.144 / +0.063
     - +0.262 / +0.149 / +0.066
   * - Power (mW)
     - 94.49
     - 94.50
   * - IR drop VDD / VSS (%)
     - 0.451 / 0.372
     - 0.451 / 0.372
   * - Wire (m)
     - 7.0345
     - 7.0575
   * - Spare cells free; farthest instance from a group with a free cell
     - 700; 178 um
     - 669; 178 um
   * - Cells (synthesis)
     - 59,389
     - 59,541 (patched copy; the changed netlist keeps the release's cells)

The worst setup end (the functional reset's recovery at port 3's capture
register) lost 7 ps, all of it in the launch clock: the change's wires run
beside the trunk ``clknet_7_10__f`` outside its spacing rule and add about
9 fF to it (``runs/eco1-02.rst``). The change's hand-off views are recorded
in ``runs/handoff-1.1.rst``.

The routing check's tool row was tried again with signoff 1.6d in this
session, on its own (910 s) and in both sign-offs of this run, and still
counts the 56 bond pads: it stays open as ``tool:`` in ``signoff/pending``,
and the stand-in ``make check-signal-layers`` passes on both layouts.

The run took 3 hours 26 minutes (06:09 to 09:35 UTC), most of it in the single-threaded
extra DRC rules of each of the two sign-offs (4,950 s and 5,361 s).
