bench-07: late cut-through starts with short incoming preambles
================================================================

Release 2.2 started a cut-through frame that rose while its port still ended
the previous frame late, at most 52 core cycles after the rise. That limit
leaves one preamble nibble ahead of the delimiter only for the usual
28-dibit preamble. A late start at ``rise_age`` 2P leaves a P-dibit preamble
with the delimiter first, and one at 2P + 4 misses the delimiter, so the
transmit lane gives up after 56 dibits and the frame, marked as held, is
neither forwarded nor stored. No limit serves every preamble: the
delimiter's closing dibit 11 is the first that tells it from the preamble,
and the select sees it about 10 core cycles too late to still lead it by a
nibble. A start that the transmit lane holds to the end of its gap, when the
rise comes in the gap's last four dibits, keeps the outgoing preamble at
least as long as the incoming one, and frames at line rate need it.

The mend (``rtl/egress_mux.v``) starts a through frame only in the cycle that
takes its rise, with the transmit lane idle or in the last four dibits of its
gap, and refuses any other. A refused frame is left to the store lane, and
the window closes as a miss one cycle later. The rise counter and
``LATE_LIMIT`` are gone. The specification's Red phase section gives the
rule.

The new extra run ``ct_short_preamble`` sends frames from port 2 to port 3
behind a local frame, with preambles of 2 to 28 dibits, at x from -39 to
881 ns before port 3's gap ends, and the 12-dibit points again with
``LINE_DELAY`` 350 ns (tb/README.rst gives the points). Run on release 2.2's
``egress_mux.v`` in four states, it fails::

    BENCH FAIL: 82 failures, first: ct_short_preamble: preamble 2, LINE_DELAY 0, x = 161 ns,
      port 3 sends 4 dibits from tx_en to the end of the delimiter, no preamble nibble ahead of it
    BENCH FAIL: ct_short_preamble: preamble 2, LINE_DELAY 0, x = 201 ns, port 3 sent a burst without
      a delimiter (56 dibits from 411415.0 ns, 56 of them 01, no delimiter)
    BENCH FAIL: ct_short_preamble: preamble 12, LINE_DELAY 0, x = 401 ns, port 3 sent a burst without
      a delimiter (56 dibits from 1341415.0 ns, 56 of them 01, no delimiter)

Among its lines for 20 dibits::

      x (ns)  expected  left in   preamble out  dibits to delimiter end  latency (ns)  misses
         521  green     red        0             4                       140.0         0
         581  green     lost      -             -                        -             0

On the mended RTL it passes. Every frame up to 141 ns leaves in the red
phase at 140 ns, with P + 2 preamble dibits up to 81 ns and P from 121 ns,
and every frame from 161 ns on is stored and sent in the green phase with one
miss::

         141  either    red        2             6                       140.0         0
         161  either    green     28            32                       stored        1

The fault ``late_start_restored`` (``tests/faults/late_start_restored.patch``,
release 2.2's late start put back) fails the run with the same 82 failures.
The faults ``late_start_unbounded`` and ``taken_at_rise`` were remade against
the mended select and still fail ``ct_late_start``, ``preamble_grid`` keeps
only its transmit-lane part and still fails ``ct_preamble``, and
``window_open`` and ``source_follows_window`` needed new line numbers only.
The sign-off command's fault check passed 19 of 19.

Two runs judged the superseded rule and now judge the Red phase rule:

.. list-table::
   :header-rows: 1

   * - Run
     - Frames whose expectation changed
     - Release 2.2
     - Release 2.3
   * - ``ct_preamble``
     - the frame 240 to 300 ns before the local frame's gap ends
     - late start, 22 to 24 preamble dibits, at the fixed latency
     - stored, green phase, one miss
   * - ``ct_source_held``
     - the second frame when it comes 421 ns before the first frame's gap
       ends
     - late start at the fixed latency
     - stored, green phase, one miss

``ct_preamble``'s cycle grew from 24,000 to 30,000 ns, because its 4,000 ns
green phase could not carry the stored 64-byte frame. Every other check of
both runs is unchanged, the first frame of ``ct_source_held`` included. Both
fail on release 2.2's select with the new expectations ("left port 1 in the
red phase, where the port cannot start it", and "left port 3 in the red
phase, although it came before the last four dibits of the gap").
``ct_late_start`` accepts a late start with one preamble nibble, so it passes
on release 2.2 as well; ``ct_short_preamble`` judges the rule's edge.

The whole extra testbench, 13 runs, passes in four states in 51 to 66 s
(``make bench-4state-extra``). Not run: preambles of an odd number of dibits
or shorter than one nibble, and a start held to the end of the gap behind a
green frame. At a preamble shorter than one nibble a start held to the end of
the gap leaves with less than a nibble too, because the outgoing preamble
can then be no longer than the incoming one; a 100BASE-X receive PHY does not
deliver such a preamble.
