rt-02: references on output pads
================================

The whole sign-off so-01 found the four reference pad pins at 10.39 pF, past
the 10 pF end of the bidirectional pad's tables. The references now leave on
sg13g2_IOPadOut30mA, and the receive capture registers are clocked from the
core side of each reference, behind a second delay of three cells and the
receive clock mux (``pN_rx_clk``). This run took the changed netlist through
the back end in the working build, with the floorplan of gr-01, and found
three faults of the layout on the way.

Faults and fixes
----------------

The first layout read setup -0.81 ns on the transmit pins at global route.
The clock tree builder traced through each divider and both delays, counted
the capture registers as sinks of the core tree (latency up to 6.68 ns, skew
4.66 ns), and clocked every divider over 1 ns early to balance them, which
moved each reference against its transmit data::

    [INFO CTS-0901]  Latency 2020.5 - 6681.2 ps, skew 4660.7 ps, ...

Cutting the mux arc during the tree changed nothing. The tree stage now takes
each capture branch off its reference while the tree is built, joins it again
afterwards and buffers it. The tree then reads latency 1.65 ns to 3.08 ns.

The transmit window then closed on one port at a time (hold -0.24 ns on
port 1, later -0.06 ns on port 2), because that port's reference came
0.35 ns to 0.45 ns late. On port 1 the divider drove the scan input of a
register 530 um away on the reference net; on port 2 the divider's feedback
inverter had stayed 640 um away when placement moved the divider to its pad.
The scan load now gets a buffer beside the divider, and the inverter and the
capture branch move to the pad with the divider.

With the new floorplan, the reset bypass that the tester drives in scan shift
missed the falling-edge transmit registers by 0.23 ns at the slow corner,
because every repair ran with ``test_mode`` at 0. A stage now repairs setup
in ``shift`` at the slow corner. Placed after the global-route stage it took
the functional reset's recovery to -1.66 ns; placed before it, the global-route
stage's two-corner repair mends the functional paths.

Result
------

Routed, extracted, the back end's own report (13:06 database):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.497 (p3_ref_clk transmit)
     - +0.221
   * - func, fast
     - +0.519
     - +0.085
   * - shift, slow
     - +0.954
     - +0.221

Receive setup is +2.05 ns to +2.11 ns at the slow corner and transmit setup
+0.50 ns to +0.53 ns with hold +0.51 ns to +0.56 ns, on all four ports. Global
route reported no overflow in its stage; the reference stage's second global
route, after its hold buffers, reported 1 track on 1 edge over the adjusted
capacity, none over the real tracks. Detailed routing left 0 violations and
0 antenna nets, and decap fills 63.7% of the free row area.

Not checked in this run: the whole sign-off, which so-02 runs from a clean
checkout on the same flow.
