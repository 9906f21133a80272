bench-08: the memory test's length and a continuation behind a local frame
==========================================================================

Two one-line faults of the RTL passed every run of the locked and the extra
testbench:

- ``drain_count_kept`` (``tests/faults/drain_count_kept.patch``): ``mbist``
  no longer clears its drain count when a March pass ends. The drain of the
  first pass starts from the count that the start of the test cleared, but
  the drains after passes 2 to 4 start from 6, last 8 cycles instead of 6,
  and ``bist_done`` rises 6 edges late. ``bist_fail`` is unchanged. The
  locked run ``bist`` only bounds the test from below and compares a second
  test with the first within 20 cycles, and both tests are equally long.
- ``continue_keeps_local`` (``tests/faults/continue_keeps_local.patch``):
  ``egress_mux`` no longer clears its local flag when it grants a
  continuation fragment. Behind a local frame of the same port the
  continuation then steps to the next cell number at each cell's end
  instead of following the cell's link, and does not release the frame's
  cells at its end. No run sent a local frame between a cut and its
  continuation.

The specification's Modes section now gives the memory test's length:
``bist_done`` rises at the 41,130th ``clk`` edge, counting as the first the
edge that first takes ``bist_en`` at 1, whatever the result. Two extra runs
were added (``tb/README.rst`` gives their steps):

- ``bist_length`` runs the test after a chip reset and again without one,
  with ``bist_en`` raised 3 ns after an edge, and checks the exact edge,
  ``bist_fail`` at 0 throughout, the hold and fall of both outputs, and
  traffic after a reset.
- ``preempt_local`` cuts five 1,500-byte frames on port 0 after 1,024, 384,
  64, 640 and 128 bytes while other lanes take and free cells, sends a local
  frame of three host cells in every red phase, and checks every fragment
  from the raw dibits, the five transmissions of each round, and that free
  cells / 2 read 120 again after each round.

On the RTL at 5fc33a1, in four states (``make bench-4state-extra``), both
pass::

    bist_done rose at clk edge 41130, 0.0 ns after that edge, bist_fail 0     (both tests)
    bist_done and bist_fail low at clk edge 3 after bist_en fell
    round 0: STATUS 0x00780000, free cells / 2 120 (120 before the first cut frame), cut_pending[0] 0
    round 0: local frame, first fragment of 1024 bytes (SMD-S 0x4c), local frame, continuation of bytes 1024 to 1499, local frame

All fifteen runs passed in 90.8 s, ``bist_length`` in 5.3 s and
``preempt_local`` in 9.4 s, with the sign-off command's design checks
running beside them.

The sign-off command's fault check (``signoff run signoff/lippe_irt.toml
--only faults``) passed 21 of 21 in 115 s. The two new faults fail their
runs::

    FAIL  test=bist_length     7.2 s  exit 0, last verdict "BENCH FAIL: 2 failures, first: bist_length:
      after the chip reset, bist_done rose at clk edge 41136, the specification gives edge 41130 (6 edges late)"
    FAIL  test=preempt_local     6.8 s  exit 0, last verdict "BENCH FAIL: 20 failures, first: port 0
      continuation ends with neither the frame check sequence nor an mCRC"

With ``continue_keeps_local`` both effects show in every round: the first
continuation carries 476 bytes of which 129 agree with bytes 1,024 to 1,499
of the cut frame, and free cells / 2 read 114, 108, 102, 96 and 90 after the
five rounds.

The own check ``bist_netlist`` prints 41131 on the final netlists: its loop
reads ``bist_done`` at each edge before that edge's update, so it counts the
edge after the one that raises the output.

Not run: either new run on a netlist; a test cut short by ``bist_en``
falling; a failing memory; cuts on ports other than 0, ``LINE_DELAY`` other
than 0, and a continuation behind a cut-through frame. Writing
``preempt_local`` showed that the reference model's check of held frames
does not know the remainder's bound of the Green phase's rule 3 (listed in
``tb/README.rst``).
