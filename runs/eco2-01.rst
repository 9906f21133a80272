eco2-01: change 2's stage on release 2.0's routed database
==========================================================

eco2-01 is the development run of change 2's stage (``eco/eco2.tcl``) on
release 2.0's database, rebuilt in run rb-2.0, with the patch's RTL alone
(the bench of the change was still being written), followed by a partial
sign-off of the change's views with ``signoff/lippe_irt_eco2.toml``.

The netlist difference
----------------------

The patched RTL selects the counters' clear strobe, read or write, by
``READ_CLEAR`` and adds the bit to ``CONTROL``'s write and read-back.
Release 2.0's netlist already has each piece the change needs as one net:

- Synthesis drives all 20 counters' clears and their clock gates' enables
  from one buffer of the write strobe (``rebuffer9827``), whose other branch
  goes to the writes of ``CONTROL``, ``IRQ_STATUS``, ``TIME_HI`` and
  ``CYCLE_BASE_HI``. The stage proves that the buffer reaches the 320 counter
  bits and nothing else before it moves the buffer's input.
- The read strobe is the same decode term with ``command_write`` low, one
  NOR gate.
- ``CONTROL`` is written through a clock gate whose enable is one net, and its
  read-back selects ``CONTROL`` with one decode net.

So the change fits the spare groups: six cells, no cell added or moved.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Function
   * - ``spare_96_sg13g2_dfrbpq_1``
     - 96
     - ``READ_CLEAR``; keeps its own leaf of the core clock, reset by a
       host-register reset net. Not on a scan chain.
   * - ``spare_96_sg13g2_mux2_2``
     - 96
     - holds the bit, loads bit 3 of the write data on the ``CONTROL`` write
       enable
   * - ``spare_87_sg13g2_nor2_2``
     - 87
     - read strobe
   * - ``spare_87_sg13g2_mux2_2``
     - 87
     - the counters' strobe, read or write by ``READ_CLEAR``
   * - ``spare_97_sg13g2_a21oi_2``, ``spare_97_sg13g2_inv_4``
     - 97
     - OR ``READ_CLEAR`` into bit 3 of the read data when ``CONTROL`` is read

The first choice put the register and its multiplexer in group 97; the held
wires shut in that multiplexer's output, so the stage left it out and took
group 96, 227 um south (two attempts). 20 nets were touched, 2,784 um of wire
added (most of it ``command_wdata[3]`` to the register, 995 um, and
``READ_CLEAR`` to its two loads, 669 um); the router ended with 0 violations,
0 antenna nets and no wiring fault. The stage's own slow-corner timing kept
setup WNS at +0.570 ns and hold at +0.241 ns; the worst setup path through the
change is ``READ_CLEAR`` to a counter bit at +1.878 ns.

Equivalence and sign-off
------------------------

The netlist before routing and the routed one are each equivalent to the
patched RTL in the project's equivalence check. The partial sign-off (``--only``
lock, frozen, goals, equiv, rtl, structure, routing, antenna, lvs, slack,
electrical, placement, clocks, parasitics, corners; 47 minutes) printed::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  lvs          25 of 25 items passed
    OPEN  routing      5 of 6 items passed   (the tool row: 56 bond pads on TopMetal2)
    ERROR goals        4 of 6 items passed   (no bench ran, so the bench figures were missing)

The goals error comes from the ``--only`` selection and names no change bound;
cells added 0, cells moved 0 and 20 nets rerouted were within their bounds.
DRC, the bench and the rest ran in the release run, not here.
