so-10: release 2.0 rebuilt and change 2 made, from a clean clone
=================================================================

so-10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
b1207e0 with an empty ``build/`` linked outside the checkout, started at
06:27 UTC. A CI run of the same commit ran beside it in its first 16
minutes, and a development bench of change 2 in its first hour. At b1207e0
``make signoff`` rebuilt release 2.0 and then started the release's sign-off
and change 2 (its stage, views and sign-off) side by side.

Release 2.0 rebuilt
-------------------

Synthesis, the layout, the back end and fill took 45 minutes. The final DEF
(sha256 143fdd28da2a703b...), netlist (780dd5d328af157d...) and GDS digest
without dates (4f9eee46082f1ee4...) equal so-08's and rb-2.0's.

Release 2.0 signed off again
----------------------------

The release's sign-off ran from 07:12 to 10:32 UTC and printed the verdict of
so-08::

    SIGNOFF OPEN lippe_irt (not signed off): 27 passed; open: routing, goals;
      not applicable: frozen, rebuilt, levels, faults, record

DRC 3 of 3 (12,122 s, slowed by the change's sign-offs beside it), LVS 25 of
25, slack 63 of 63, gatesim 20 of 20, rtl, mutants 2 of 2 and the rest
passed; routing is open on its tool row and goals on the die goal, both rows
of ``tb/pending``. Record wrote its 16 figures, and ``runs/signoff.csv``
came out byte for byte as so-08 wrote it (setup +0.5924 ns, hold
+0.056281 ns, power 94.614 mW, wire 6.9598 m). The release's own checks and
their bad inputs were still running when this record was written.

The change's first sign-off, killed
-----------------------------------

The change's stage chose the same six spares and 20 nets as eco2-01. Its
sign-off printed, before the machine ran out of memory 35 minutes in::

    PASS  lock         2 of 2      PASS  parasitics   3 of 3
    PASS  design       14 of 14    PASS  grid         11 of 11
    PASS  size         2 of 2      PASS  electrical   28 of 28
    PASS  structure    7 of 7      PASS  corners      15 of 15
    PASS  placement    3 of 3      PASS  slack        63 of 63
    PASS  bench        16 of 16    PASS  coverage     3 of 3
    PASS  equiv        6 of 6      PASS  power        4 of 4
    PASS  antenna      1 of 1      PASS  exceptions   3 of 3
    PASS  crossings    14 of 14    PASS  clocks       45 of 45
    PASS  frozen       7 of 7      PASS  sdc          30 of 30
                                   PASS  constrained  26 of 26

The kernel then killed its main process (12.5 GB resident), with both
sign-offs' DRC and LVS tools and the release's timing running: 47 GB do not
hold two sign-offs of this chip at once. Nothing of the release's sign-off
was lost. The change's own checks then ran on its views:

- scan shift 4,004/4,004/4,004/4,003, BIST 41,131 cycles with
  ``bist_fail`` 0, reset X from cycle 256, insertion delay 2.529 ns, port
  skew 0 ps at the RMII ports, decap 63.1%, spares 100 groups with the
  farthest instance 180 um from a group with a free cell, signal layers
  clean, and 0.0 um of changed wire inside the spacing of the 36 clock trunks
- the EM check read the IR check's currents of the killed run, so its
  24.6% does not stand as the change's figure
- the global route check, which reads the stage logs of a layout, found none
  in the change's folder, since the change has no global route; the change's
  checks now leave that gate to the release's stages
- on their bad inputs: the spares check (one wired spare left off its list)
  and the trunk check (a wire one track beside a trunk) failed, and each of
  the four new bench runs failed on a faulty copy of the patched RTL::

      read_clear_mode  bit_not_reset  CONTROL after the chip reset: register 0x0001 reads 0x00000008, expected 0x00000000
      read_clear_sum   clear_always   RX_FRAMES[1], 3 reads sum to 14, the bench counted 16 events
      read_clear_race  bit_not_reset  CONTROL after rst_n -1 cycles into a counter read: register 0x0001 reads 0x00000008
      counter_top      clear_always   SCHED_MISS[0] at the top, read 2 at READ_CLEAR 0: register 0x0030 reads 0x00000000, expected 0x0000ffff

``make signoff`` now runs the sign-offs one after the other, about seven
hours for both. The change's sign-off then started twice more in the same
build, beside the release's. At 08:06 a dry run of make (``make -n
signoff-eco2``), which runs the recipe lines that call make, started it
without ``--record``; its processes were marked as the first to go if memory
ran short, and at 08:42 the kernel killed it again, with the release's DRC
running, and not the release's sign-off. At 08:42 ``make signoff-eco2
SIGNOFF_ARGS=--record`` at 756b6a8 (the sign-offs one after the other, and
the change's own checks without the global route gate) started it once more,
marked the same way. The kernel killed that one too, at 08:55, after lock,
design, size, structure, crossings and equiv had passed, and the project's
checks on the change's views then repeated the figures above (the EM check
again had no currents to read). The change's sign-off needs the machine
without the release's sign-off beside it: ``make signoff-eco2
SIGNOFF_ARGS=--record`` in the same build once the release's has finished,
or a whole ``make signoff``. It did not run to its end in this session,
and release 2.1 is not cut.
