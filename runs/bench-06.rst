bench-06: a release that two ports refused
==========================================

The mutant check of the release run so-12 drew one control mutant that no
run caught (number 110 of its draw): in ``rtl/cell_release.v``, ``pick``
inverted as the condition of ``if (pick) begin`` in the logic of ``dec``
alone. The mutant loads ``dec`` in idle cycles without a request, from
egress port 0's request, whose decrement is always 1, and keeps it when a
request is picked. It differs from the design only when store control
releases a frame with a decrement above 1, which it does for a frame that
two or three of its destination ports refused for want of a free
descriptor. No run made two ports refuse one frame.

The extra run ``refused_release`` fills every descriptor of the east side
with 128 broadcasts from ports 0 and 1 during a long red phase, then sends
two 200-byte broadcasts from port 0 that ports 2 and 3 refuse and port 1
queues. On the design, in four states::

      after the bring-up: free cells / 2 128, DROPS 0 0 0 0, red phase 0
      after the fill: free cells / 2 64, DROPS 0 0 0 0, red phase 1
      after the refused frames: free cells / 2 62, DROPS 0 0 2 2, red phase 1
      after the drain: free cells / 2 128, DROPS 0 0 2 2, red phase 0
      ports 0 to 3 sent 64 66 128 128 frames, expected 64 66 128 128
    BENCH PASS

With the mutant written into a copy of the RTL (only the assignment of
``dec`` moved under ``if (!pick)``)::

      after the drain: free cells / 2 126, DROPS 0 0 2 2, red phase 0
    BENCH FAIL: refused_release: free cells / 2 read 126 after the drain, 128 before the fill, so cells were not freed

``make bench-4state-extra`` then passed 12 of 12 runs in 59.0 s, and the
sign-off command's coverage check passed 3 of 3 with the new run. The
sign-off command's mutant check, run again from a clean clone of cfb9a0a
(``signoff run signoff/lippe_irt.toml --only lock,design,bench,coverage,mutants``),
drew the same mutants and caught 28 of 30 and 18 of 20; its table reads::

    110,control,caught,lippe_irt_extra_tb.test=refused_release,"rtl/cell_release.v:107: ... pick inverted as the condition of 'if (pick) begin', in the logic of ... dec"

The four survivors left are release 2.0's.

Not made: a frame refused by one of its ports or by all three, and a
refusal on the west side.
