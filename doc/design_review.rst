Lippe-IRT design review
=======================

Before design work started, the plan of Lippe-IRT was worked through with
concrete cases: area and pin counts against the floorplan, timing budgets
across clock boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case, and the
design was changed. Later findings from the budgets in the specification and
from the protocol models are reviewed the same way and added to the table.

The testbench runs are named by their ``+test=`` argument, and the cases
inside a run by the step name that the run prints. A case that no run covers
yet is marked so, with the reason. Sign-off checks are named by what they
measure, and the layout runs pl-03 and rt-01 are those of the specification's
section "Floorplan, budgets and power".

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The SPI shift logic was released by a two-register synchronizer clocked
       by SCK, which runs only during a transfer, so the first two bits after
       a reset or a ``spi_cs_n`` fall were lost. With ``spi_cs_n`` raised
       25 ns after the last SCK rise, the finished word and its request were
       cleared before the core collected them.
     - high
     - The shift logic is reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high and released at the ``spi_cs_n`` fall, timed as
       recovery against the first SCK rise. The finished word and its request
       toggle are cleared only by the chip reset and held until the core
       acknowledges them.
     - ``+test=spi``, steps "R1": a write in the first transfer after reset,
       and writes with ``spi_cs_n`` raised 25 ns (half an SCK period) after
       the last rise, both at 20 MHz. Sign-off recovery check of
       ``spi_cs_n``.
   * - R2
     - Read data launched on the SCK rise that samples the last address bit
       left the core no time to fetch the word.
     - high
     - A dummy byte separates address and read data (400 ns at 20 MHz). The
       fetch, slot wait included, takes at most 24 of the 40 core cycles.
     - ``+test=spi``, step "R2": reads of every memory window at 20 MHz at
       every phase of the 16-cycle slot round.
   * - R3
     - A port with 600 ns of line-delay compensation was granted a 64-byte
       green frame 6,720 ns before the red boundary. The port stayed busy up
       to the boundary, while its first red frame had to start 600 ns before
       it, so the red frame left 60 cycles late.
     - high
     - The gate and the fragment cut count to the port's own red start, which
       is the next red boundary less ``LINE_DELAY`` and less ``START_LEAD``.
       The gate keeps a further 110 ns of its own (R25).
     - ``+test=gate``, step "R3": 600 ns of compensation on port 1, a green
       frame that fits 300 ns before the port's own red start and one that
       misses it by 150 ns. Step "fit margin" repeats the fitting case on
       every port and in every queue.
   * - R4
     - The gate's time left fell by a fixed 10 ns per cycle while the timer
       ran rate-corrected. At +100 ppm over a 900 us green phase the gate was
       90 ns off, and a frame judged to end 50 ns before red ran 40 ns into
       it.
     - high
     - The time left is reloaded from the cycle timer every cycle.
     - ``+test=gate``, steps "R4": a back-to-back chain drains into the red
       start of a 400 us cycle at ``RATE_CORR`` of +16,777 and -16,777
       (about ±100 ppm). A frame ending within one timer step of the red
       start is not covered yet, because the pins show time only in 20 ns
       dibits and the bench judges the gate to about 10 ns of overrun.
   * - R5
     - A green frame cut with an ordinary CRC passed the next station's check
       as a complete frame, and its continuation was parsed from payload
       bytes, learned and flooded.
     - high
     - Fragments use the IEEE 802.3br format. The receive lane reassembles
       one preemptable frame at a time and drops orphan continuations. A port
       cuts frames only toward a partner marked preemption capable.
     - ``+test=preempt``, steps "R5": a frame cut on port 1 looped into port 3
       and reassembled, an orphan continuation and a wrong fragment count
       dropped, and port 2 without preemption holding a frame that does not
       fit. Steps "cut on ports 0 and 3" and "fragment numbers".
   * - R6
     - BIST started while the schedule SRAMs were read every cycle and the
       banks were busy. The SRAM forbids any access in the cycle before and
       after ``A_BIST_EN`` changes, timing analysis has no arc to flag it, and
       after BIST the queue lists pointed at test patterns.
     - high
     - The functional logic is held in reset with every ``A_MEN`` at 0 for the
       whole of BIST mode. ``A_BIST_EN`` comes from a register with two idle
       cycles on each side, and the chip must be reset after BIST.
     - ``+test=bist``, steps "R6", "second BIST" and "after BIST": BIST
       entered in mid-traffic, a second BIST without a chip reset, then a
       reset and traffic. The wrapper assertion of the access rule on every
       SRAM.
   * - R7
     - The RMII budgets used rising pad delays only. sg13g2_IOPadIn falls in
       0.68 ns to 1.18 ns at the slow corner, so capture at a core edge had
       0.4 ns at best. Transmit from the falling edge lost the ``clk`` pad's
       fall-to-rise difference and the clock inverter, which left 0.56 ns and
       nothing at 55% duty cycle.
     - high
     - Receive data is captured by the reference read back through its own
       pad. The reference is delayed ahead of its pad by two
       sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd2_1. Input edges and the ``clk`` duty cycle are stated
       and modelled in the constraints.
     - Budgets in the specification: receive setup slack 5.55 ns, transmit
       change 2.61 ns to 6.18 ns. ``+test=cut_through``, steps "R7": receive
       launched 2 ns and 13 ns after the reference edge, transmit pins checked
       in their 2 ns to 7 ns window. Routed trial rt-01: transmit margins
       0.58 ns setup and 0.19 ns hold (slow), 0.55 ns and 1.22 ns (fast).
       Sign-off timing of every RMII port in ``func`` at both corners, not yet
       passed.
   * - R8
     - The output pads' Liberty capacitance limits (2.1 pF for Out16mA,
       2.6 pF for Out30mA at the slow corner) lie below the 10 pF board load,
       so the electrical check failed on every output, while the delay tables
       reach 15 pF to 30 pF. Out16mA makes 3.75 ns edges into 10 pF.
     - medium
     - Every output uses sg13g2_IOPadOut30mA and every reference
       sg13g2_IOPadInOut30mA (2.4 ns to 2.5 ns edges into 10 pF at the slow
       corner). Each pad pin is listed as a macro pin held to its tables'
       range, with that reason.
     - Sign-off electrical check. It fails on the four reference pads, whose
       ``pad`` pins carry 10.39 pF (the 10 pF board load plus the pad's own
       pin and bond pad) against the 10 pF at which the pad's tables end.
   * - R9
     - Falling-edge transmit registers at the end of a scan chain took the same
       bit as the rising-edge register ahead of them, so the chain was one
       stage short and its last bit was lost.
     - medium
     - Falling-edge registers sit at the head of a chain, right after
       ``scan_in``.
     - The project's scan-shift check, which simulates every chain on the
       final netlist and requires a shift length equal to its register
       count. Not passed yet on a matching final netlist and chain
       report.
   * - R10
     - Capture paths that exist only in test mode (SPI registers moved to
       ``clk``, the reset bypass, synchronizers fed by them) were timed in no
       mode.
     - medium
     - Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
       shift and capture paths are both timed at 25 MHz.
     - Sign-off timing in ``shift``. On rt-01 it misses hold by 0.164 ns at
       the ``ts_latch[1]`` synchronizer and removal by 0.050 ns at the reset
       synchronizer, because the back end repairs hold in ``func`` only so
       far.
   * - R11
     - A locally sent red frame had no host write slot, no bank or cell in its
       schedule entry, and would have been freed after its first
       transmission.
     - high
     - Every bank has host slots, cells above ``64 - HOST_CELLS`` belong to the
       host and are never freed, and the 24-bit send time leaves room for bank
       and cell in the entry.
     - ``+test=local``, step "R11": local frames on ports 0 and 3 sent in
       every cycle for four cycles, one rewritten by the host between them,
       with the free cell count unchanged afterwards.
   * - R12
     - With one bank per ingress port, ports 0 and 1 sending 1,518-byte frames
       to port 2 filled bank 1 after five frames and dropped, while banks 2
       and 3 stayed empty.
     - high
     - Any receive lane writes any bank, and the 16-cycle slot round gives
       every reader and writer four times the line rate.
     - ``+test=memory``, step "R12": three ports at line rate into port 2
       until the shared memory is full, with no loss while fewer than 120 of
       the 128 receive cells are in use.
   * - R13
     - A read slot every 8 cycles gave one times the line rate, not four, and
       unpacking words into byte streams cost about 1,300 registers that the
       frame-bank estimate left out.
     - low
     - The slot round was restated and the frame-bank estimate raised.
     - First synthesis: the frame banks came to 18,730 cells and 3,916
       registers, three times the raised estimate, and the core is sized from
       that synthesis.
   * - R14
     - The SRAM inputs need up to 0.98 ns of hold at the slow corner
       (``A_DIN`` and ``A_BM`` at 0.2 ns clock and 0.15 ns data edges), more
       than any register's clock-to-output.
     - low
     - Hold repair adds about 0.7 ns (slow) and 0.3 ns (fast) on every SRAM
       input. The macro clock is not advanced, because the 1024x64 read path
       keeps only 1.62 ns.
     - Sign-off hold at both corners. Routed trial rt-01: worst hold slack
       after repair +0.097 ns (slow) and +0.045 ns (fast, at ``u_fbank1``
       ``A_DIN``).
   * - R15
     - The cut-through budget took the frame as arriving on a fixed grid. The
       incoming preamble varies in length and the frame arrives anywhere in
       its window, so a transmit lane that starts a preamble of fixed length
       sends its delimiter before the incoming one has arrived, or leaves a
       gap in the frame.
     - high
     - The outgoing preamble starts when the incoming preamble is detected and
       is extended until the incoming delimiter has passed, so the delimiter
       and every later byte leave exactly ``CT_LATENCY`` cycles after they
       arrived.
     - ``+test=cut_through``, step "cut-through window": a frame early and
       one late in its window, with the latency fixed, reported as
       ``FIGURE cut_through_cycles`` (14.5 in bench-02). ``+test=workload``:
       back-to-back cut-through frames at line rate. Not covered yet: the
       window edges, because the bench keeps arrivals 600 ns inside the
       window, and short or long incoming preambles, because the bench's PHY
       model sends every frame with seven preamble bytes.
   * - R16
     - On a port without preemption, a green frame longer than the whole green
       phase never fits, so it stayed at the head of its queue for good and
       blocked every frame behind it.
     - high
     - A frame longer than the usable green phase (R27) is discarded at the
       head of its queue, its cells are released and ``DROPS`` of the egress
       port counts it.
     - ``+test=gate``, step "long green frame": a 500-byte frame, longer than
       the 30 us green phase, on port 3 without preemption, followed by three
       shorter frames in the same queue. ``DROPS`` counts it, the frames
       behind it leave, and the free cell count returns to its value
       before.
   * - R17
     - A cut-through frame corrupted on the cable, or a different frame than
       planned, left the chip with a newly generated and valid CRC, so the
       next station could not see the error.
     - high
     - The received frame check sequence is forwarded. A FrameID or length
       that differs from the schedule entry, a CRC error or ``rx_er`` makes
       the transmit lane invert every byte not yet sent, so the frame ends
       with a wrong frame check sequence.
     - ``+test=cut_through``, step "cut-through errors": a frame with a bit
       error keeps its received, wrong CRC, and a frame with a wrong FrameID
       leaves with inverted bytes from its FrameID on. Frames longer or
       shorter than ``length`` are not covered yet, because the bench's
       cut-through frames have no length error.
   * - R18
     - The gate could start another preemptable frame on a port that still
       held a cut frame. The partner's new start fragment then interrupted its
       reassembly, and the first frame was lost.
     - high
     - While a port holds a cut frame, the gate grants only its remainder.
     - Preemption model, with the fault that lets the gate start while a frame
       is pending. ``+test=preempt``, step "cut remainder first": port 1 holds
       a cut frame over red while a higher-priority frame is queued, and only
       the remainder is granted first.
   * - R19
     - The gate started frames that cannot legally be cut: a fragment under 64
       bytes, or a first fragment that ran past the red start.
     - medium
     - A frame is started as a preemptable frame only if both fragments reach
       64 bytes with their CRC and the first fragment, with its mCRC and the
       gap, ends by the port's own red start.
     - ``+test=gate``, step "cut rules": frames of 100, 200 and 400 bytes that
       do not fit, offered to preemption-capable port 2. The 127- and
       128-byte edge and a last 64-byte boundary just after the red start are
       not covered yet, because the step uses none of those lengths and
       times.
   * - R20
     - An ``rst_n`` pulse during an SPI transfer released the shift logic in
       the middle of the transfer, and the remaining bits could complete a
       false write.
     - high
     - An arm flag, a ``core_clk`` register that the chip reset clears and
       that is set once the synchronized ``spi_cs_n`` has been high after the
       reset, holds the SPI logic in reset until then.
     - ``+test=reset``, step "reset during a write": ``rst_n`` pulsed after
       bits 10, 25, 40 and 55 of a memory write, which then writes nothing.
       Steps "first cycle after rst_n" and "reset during the crossing". A
       pulse at every bit is not covered, because the step takes four of
       them.
   * - R21
     - A frame was started as a preemptable frame although its remainder was
       longer than a whole green phase (a 1,518-byte frame with a 600-byte
       green phase). The gate then grants only that remainder, which never
       fits, and the port stops sending green frames for good.
     - high
     - A frame is started as a preemptable frame only if its remainder fits in
       one usable green phase (R27). The remainder is taken as the frame's
       time less the time left now, plus 100 bytes (one 64-byte step, the
       mCRC, the gap and the continuation's 20 bytes). On a
       preemption-capable port a frame of at least 128 bytes whose time plus
       100 bytes is longer than two usable green phases is discarded and
       counted like the frame in R16.
     - Preemption model, with the fault that drops this condition. Not
       covered by the testbench yet, because no run offers a
       preemption-capable port a frame whose remainder exceeds a usable green
       phase (the longest such frame is 400 bytes, in a 30 us green phase).
   * - R22
     - When the final fragment of a cut frame was lost on the cable, the
       partner's receive lane kept the frame pending. A receive lane stores no
       express frame while a frame is pending, so every later green frame
       that fitted whole was lost until the next preemptable frame came.
     - high
     - The receive lane drops a pending frame when its continuation has not
       started within 2^21 core cycles (21 ms), which is longer than the
       longest cycle that ``CYCLE_LEN`` can set (16.7 ms).
     - Preemption model, with the fault that removes the timeout. Not covered
       by the testbench yet, because the timeout is 21 ms and no run lasts
       longer than 8 ms.
   * - R23
     - The fragment count repeats every four continuations. A partner that
       lost four consecutive continuations of one frame took the fifth as the
       next fragment.
     - medium
     - Every mCRC and the final frame check sequence are checked against the
       bytes reassembled so far, and the frame is dropped on a mismatch.
     - Preemption model, with the fault that skips this check. Not covered by
       the testbench yet, because no run sends a frame with four
       continuations missing. ``+test=preempt``, step "fragment numbers",
       covers frames of five fragments at every frame count.
   * - R24
     - The gate's registered head duration follows a dequeue by two cycles.
       After a grant that leaves the lane free at once (a discard), the next
       decision judged the old head, and discarded or sent the frame behind
       it by the wrong length.
     - high
     - After a grant the port's gate grants nothing until the dequeued queue's
       new head is in its duration register, two cycles after the dequeue has
       finished.
     - Gate pipeline model, with the fault that lets the gate grant before
       the head settles. ``+test=gate``, step "long green frame".
   * - R25
     - The gate's time left is one cycle old at the decision, and the start
       command reaches the transmit lane two cycles after it. With a lead of
       two cycles a frame that just fits ran one cycle into the red phase.
     - medium
     - The gate keeps 30 ns for its own pipeline on top of ``START_LEAD``, and
       80 ns more since the transmit lane takes a start in the last four dibits
       of a gap and holds it to the gap's end (``+test=reset +seed=9`` overran
       the red start by 20 ns without it).
     - Gate pipeline model, with the lead cut by one cycle. ``+test=gate``,
       steps "R4", "gate edge" and "gate edge behind a frame".
       ``+test=reset +seed=9``, step "after resets".
   * - R26
     - ``sync_cycle`` and ``sync_red`` launched by rising-edge registers change
       0.21 ns to 2.35 ns before the reference's rising edge at the pins, so a
       device clocked by a reference takes each change one period early or
       late.
     - medium
     - The outputs are launched by falling-edge registers in the transmit
       phase and timed against ``p0_ref_clk``. They then change 2.73 ns to
       6.73 ns after the reference edge.
     - Sign-off timing of ``sync_*`` against the reference, at both corners.
   * - R27
     - A head frame whose time lay just below the green phase length, within
       ``LINE_DELAY`` and ``START_LEAD`` of it, never fitted, because the gate
       counts to the port's own red start, but it was not long enough to be
       discarded. It blocked its queue for good (a 255-byte frame of 22,000 ns
       in a 22,000 ns green phase).
     - high
     - The discard rule compares with the usable green phase, the green phase
       less ``LINE_DELAY``, ``START_LEAD`` and the gate's own 110 ns (R25).
     - ``+test=local`` and ``+test=gate`` pass with seeds 3, 9 and 17. The
       exact edge is not covered yet, because the bench keeps its random
       lengths out of the band at the limit.

Forwarded references on output pads
-----------------------------------

The electrical check of the first whole sign-off (so-01) found the four
reference pad pins at 10.39 pF, past the 10 pF end of the bidirectional pad's
tables. The references were therefore moved to sg13g2_IOPadOut30mA, and the
receive capture registers to a clock taken from the core side of each
reference behind a second delay (``pN_rx_clk``). The changed plan was worked
through once more before it was built, for the receive and transmit budgets at
the slow, typical and fast corners, the tracking between each reference and
its data, the divider's reset and test mode. The faults and the answers are
below. Figures marked as model estimates come from table look-ups and a
one-port timing model without wires; the others name their run.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - R28
     - sg13g2_IOPadOut30mA has a Liberty capacitance limit of 2.63 pF at the
       slow corner and no slew limit of its own, so the 10 pF board load would
       break the capacitance and slew limits on the references, as on every
       other output.
     - high
     - The pad pins are listed as board-facing macro pins, which the sign-off
       command holds to the delay tables' range (30 pF) and whose slew it does
       not judge, with the reason. The change does remove the one real
       excess, the 10.39 pF beyond the bidirectional pad's tables.
     - Sign-off electrical check on the routed layout.
   * - R29
     - A hold multicycle counts launch-clock periods unless told otherwise. On
       the hand-over from the 20 ns capture clock it would move the hold check
       20 ns back, to a core edge that never loads, and leave the real edge
       untimed.
     - medium
     - Both hand-over multicycles are given with ``-end`` and count core
       cycles, so the hold check stays at the core edge that launched the
       capture.
     - Sign-off hold of the hand-over registers in ``func`` and ``bist``.
   * - R30
     - The functional reset's release at the capture registers is timed
       against the capture clock, which arrives 1.8 ns (fast) to 4.2 ns (slow)
       after the core edge at the divider (model), so removal would miss.
     - medium
     - The registers keep their reset and the removal check stays timed. The
       layout delays the reset's release at each port's capture registers and
       repairs hold and removal against the capture clocks at the slow corner
       alone, where their latency is exact.
     - Sign-off removal at both corners.
   * - R31
     - Without case analysis on ``test_mode``, core_clk also reaches the
       capture registers through the clock mux, and receive setup reads
       -0.85 ns (model). In ``shift`` a divided capture clock would time the
       capture registers at half rate.
     - medium
     - ``func`` and ``bist`` hold ``test_mode`` at 0, and ``shift`` creates no
       reference or capture clock, so the capture registers are on
       ``core_clk`` there.
     - Sign-off timing in all three modes.
   * - R32
     - If the dividers left reset on the raw ``rst_n``, ports at the two ends
       of the die could start one core cycle apart and their references would
       be 180 degrees apart.
     - medium
     - The dividers and phase registers are reset by the functional reset,
       released by one register of the core reset synchronizer, so all four
       start on the same core edge.
     - Sign-off recovery and removal at the dividers; the testbench's phase
       assertion in every run.
   * - R33
     - Transmit setup depends on where the falling ``clk`` edge lands, by the
       duty cycle and the ``clk`` pad's falling delay, and the new reference
       pad rises about 0.10 ns faster than the old one at the slow corner.
     - medium
     - The constraints take the 45% to 55% duty cycle as uncertainty on every
       path between the two edges and the specification's input edges at
       ``clk``. The transmit tables in the specification are redone with
       sg13g2_IOPadOut30mA for the reference.
     - Sign-off setup and hold of the transmit pins at both corners.
   * - R34
     - The receive budget took 4.05 ns for the output pad, which is the old
       pad's falling delay; the rising delay of the new pad is 4.17 ns at the
       slow corner.
     - low
     - The receive tables use the rising delay of sg13g2_IOPadOut30mA into
       10 pF, 4.18 ns (slow) and 1.84 ns (fast) before derating.
     - The specification's receive tables.
   * - R35
     - The dividers are on scan chains, so after scan the references start in
       arbitrary phases and ``rmii_phase`` need not match them.
     - low
     - A chip reset after test mode is required before functional use, as
       for every other register on a chain.
     - Integration notes, test-mode entry.

The same work found the receive margins sound: setup +2.53 ns (slow) and hold
+3.04 ns (fast) in the model, with the ends of the board delay (2 ns and
13 ns) the binding cases, since setup and hold move in opposite directions
with it. It also found what the change gives up. The reference pad's delay,
its on-chip variation and the reference's board load are now in the data path
only, and a separate I/O supply corner against the core's could take setup to
about +1.7 ns (pads slow, core fast), which the kit's joint corners do not let
sign-off judge.

The first layout of the change showed one more fault. The clock tree builder
traced through the divider and both delays, counted the capture registers as
sinks of the core tree, and clocked each divider over 1 ns early to balance
them, which moved the references against the transmit data (setup -0.81 ns at
the slow corner at global route). The capture branch is therefore taken off
its reference while the tree is built, and the capture cells are placed beside
the reference pad, since one branch placed 600 um away had lengthened its
reference and capture clock by 0.6 ns and 0.8 ns.

Counters that keep an event at a clear
--------------------------------------

Release 1.1 changes one rule of the 20 event counters (``RX_FRAMES``,
``TX_FRAMES``, ``RX_ERRORS``, ``DROPS`` and ``SCHED_MISS`` of ports 0 to 3).
A host write still clears a counter, but when the hardware counts in the same
core cycle the counter now ends at 1, where release 1.0 ended at 0 and lost
the event. The change is a metal-only ECO of the routed release 1.0 database
with spare cells. The changed text of the interface description (sections
"Register map" and "Where requests meet") and of the integration notes
(section "Known limits of behaviour" and the test sections) was worked
through case by case: each counter value at a clear, each cycle offset
between clear and count, every counter, a read followed by a clear, the test
modes, the clock gates, the reset and the address decode. The rows below give
the outcome of every case, the faults among them included.

In the rows, c is the core cycle in which a clear takes effect and N the
counter's value before it. ``+test=counter_race`` is the testbench run of the
change's patched copy, which races a host clear against a count on each of the
20 counters at every cycle offset around the count. The change's sign-off is
the whole sign-off run of its own configuration
(``signoff/lippe_irt_eco1.toml``). It proves the change's netlist equal to the
patched RTL, simulates every run on that netlist, and runs the project's own
checks (scan shift through every chain, BIST and reset X) on the change's
views. A case that none of these covers is marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R36
     - Values at a clear. From N = 0, 1, 0xFFFE and 0xFFFF, a clear alone
       leaves 0 and a clear that meets a count leaves 1, while a count alone
       leaves 1, 2, 0xFFFF and 0xFFFF. A count in cycle c - 1 takes the
       counter to N + 1, which the clear then makes 0. A count in cycle c + 1
       takes the 0 of the clear to 1. Only a count in cycle c ends otherwise
       than in release 1.0, and only in bit 0. Release 1.0 drives every bit to
       0 under a clear, so release 1.1 is release 1.0 with "clear and count"
       ORed into the data input of bit 0.
     - none
     - No change. The value at 0xFFFF rests on R39.
     - ``+test=counter_race`` at offsets c - 1, c and c + 1, on the RTL and on
       the netlist in the change's sign-off, from the start values of R41.
       N = 0xFFFE and 0xFFFF are open (R39).
   * - R37
     - Every counter can meet a clear. Each of the 20 counts an event that
       traffic or the schedule can place in any core cycle: the end of a good
       frame, a frame sent, a bad frame or fragment, a drop, and a window
       that closes without a frame. A write can take effect in any core cycle.
       Apart from ``DROPS`` (R38), no counter can count twice in one cycle or
       in two consecutive cycles. A good frame and its preamble take at least
       72 bytes on the wire (576 core cycles), every bad frame has its own
       preamble and gap at 8 core cycles per byte, and a schedule engine holds
       one entry of a port at a time.
     - none
     - No change.
     - ``+test=counter_race`` on all 20 counters.
   * - R38
     - ``DROPS[N]`` has three sources that act on their own: a frame received
       on port N that finds no cell, a frame for port N whose queue has no
       free descriptor, and a head frame that port N's gate discards. In an
       overload with a short green phase two or three of them can fall in one
       core cycle. The specification says neither what the counter adds then
       nor what a clear that meets them leaves, and "ends at 1" loses all but
       one. Which counter takes a pending frame that the receive lane drops
       after its 21 ms timeout (R22) is not stated either, so it is unknown
       whether ``RX_ERRORS`` can also take two events in one cycle.
     - medium
     - Specification clarification. The frame store already spreads drops
       that meet on one port over consecutive cycles (a backlog of up to
       three), so every drop is counted once, and a clear keeps the one of its
       own cycle while the later ones count on. "Register map" now says that
       counters count at most one event a cycle and that drops that meet are
       counted in consecutive cycles. The counter of a timed-out pending frame
       is left as the specification gives it.
     - Equivalence of the change's netlist with the patched RTL in the
       change's sign-off, which leaves the backlog as it was. No run makes
       drops meet in one cycle, so the backlog's count is open.
   * - R39
     - At 0xFFFF the sentence "A count at 0xFFFF still stops there" follows
       the clear rule and can be read as an exception to it, so a clear that
       meets a count at 0xFFFF leaves 1 by one reading and 0 by the other. A
       patch that takes the counter's increment enable (count and below
       0xFFFF) as the count gives 0.
     - medium
     - Specification clarification, made: "Where requests meet" says that a
       clear that meets a count leaves 1 from any value, 0xFFFF included. The
       patch takes the raw event (the counter's count input), not the
       increment enable.
     - Equivalence in the change's sign-off proves the netlist equal to the
       patched RTL only. Open on the RTL, because no run reaches 0xFFFE. No
       counter can be loaded, and 65,535 minimum frames take 0.44 s at line
       rate.
       ``SCHED_MISS`` fills fastest, since a port can skip up to 256 entries
       per isochronous cycle, and a saturation step of
       ``+test=counter_race`` could use it.
   * - R40
     - The race is invisible at the pins without two edge counts. After a
       clear in cycle c, an event in cycle e leaves 1 for e >= c in release 1.1
       and for e > c in release 1.0. A write swept across an event therefore
       shows a step from 1 to 0 in both releases, one core cycle apart. The
       specification gives neither the core edge at which a write's clear
       takes effect, counted from the SCK rise of its last data bit, nor the
       edge at which each counter counts, counted from an event at the pins.
       A run that finds the step by sweeping, as the schedule race does,
       passes on release 1.0 as well. The clear must also last exactly one
       core cycle, because a clear held for two erases the event that its
       first cycle kept.
     - high
     - Specification clarification, made in another form: "Register map"
       says that a clear lasts one cycle and that a read and a clear whose
       requests reach the core together act in the same cycle. The run
       needs no absolute edge: it finds with reads the request time at which
       a read first misses each count, and then requires a clear at that
       request time to leave 1, and one cycle later 0.
     - ``+test=counter_race`` passes on the patched copy and fails on all 20
       counters, at offset 0, on the release 1.0 RTL (record of the change).
   * - R41
     - From N = 0 a kept event (1) looks like an ignored clear (0 + 1), and
       from N = 1 like a clear and a count that were both lost. Only from
       N >= 2 do release 1.1 (1), release 1.0 (0), a lost clear (N + 1) and a
       lost clear and count (N) end at four different values.
     - medium
     - Test: a race from N >= 2, and again from N = 0 for the clock gate of
       R45.
     - ``+test=counter_race`` on the patched copy races every clear of its
       sweep on all 20 counters from N = 2 or more, which a read away from
       the count shows before each clear, and one more clear from N = 0. It
       fails on RTL that ignores every other clear, that leaves N + 1 or N
       where a clear meets a count, or that keeps 0 there from N = 0.
       Equivalence with the patched RTL covers the netlist. N = 0xFFFE and
       0xFFFF stay open (R39).
   * - R42
     - Read followed by a clear. The host has no read-and-clear access, so it
       reads a counter in one transfer and clears it in the next. Every event
       counted after the read takes the value and before the clear takes
       effect is lost, in both releases. With back-to-back transfers at
       20 MHz that is about 5.3 us (the 40 SCK periods after the read's
       address, 150 ns between transfers and the 63 periods of the write), or
       530 core cycles, while minimum frames at line rate come every 672 core
       cycles. In
       that traffic about four read-and-clear pairs in five lose one
       ``RX_FRAMES`` event. No event is counted twice, because the clear keeps
       only events of its own cycle or later, and the read comes before it.
       The integration notes' "no event is lost" is therefore wrong, and the
       change saves one cycle of the 530.
     - high
     - Specification clarification, made: the integration notes give the
       window and its length in place of "no event is lost". No hardware fix
       fits a metal-only ECO. Counters that clear when read would make a read
       and clear exact with the release 1.1 rule, but they change the register
       map for release 1.0 software.
     - Not covered. No run counts an event between a read and a clear.
   * - R43
     - A host read and a count in one cycle meet on one address, but "Where
       requests meet" gives no outcome for them. Either order counts the event
       once, but the bench and the read-and-clear window of R42 need to know
       which.
     - low
     - Specification clarification, made: "Where requests meet" has a row for
       a read that meets a count (the read returns the value before it), and
       "Register map" says that a read and a clear that reach the core
       together act in the same cycle.
     - ``+test=counter_race``, which compares a read and a clear at the same
       request timing.
   * - R44
     - ``IRQ_STATUS`` bits 3 and 4 are set by the events that ``SCHED_MISS``
       and ``DROPS`` count. Clearing a bit and clearing a counter act on
       different registers, and in release 1.1 both keep the event of their own
       clear's cycle. A drop between a handler's read and clear of
       ``DROPS[2]`` sets bit 4 again but is erased from the counter, so the
       next interrupt finds every ``DROPS`` at 0.
     - low
     - No change beyond R42.
     - Not covered. It follows from R42.
   * - R45
     - Clock gate. A gate in front of a counter must be open in every cycle in
       which the next value differs. In release 1.0 that was a clear of a
       non-zero value or a count below 0xFFFF, so an enable of (clear and
       N > 0) or (count and no clear and N < 0xFFFF) was correct. With N = 0,
       a clear and a count in one cycle, that gate stays closed and the
       counter stays at 0.
     - medium
     - The counters' clock gates are inserted by synthesis, with an enable of
       clear or (count and N < 0xFFFF) in the release netlist, so no gate
       needs a change.
     - Equivalence of the change's netlist with the patched RTL (equiv and
       rtl in the change's sign-off). ``+test=counter_race`` from N = 0 on the
       RTL and on the netlist. N = 0xFFFF is open (R39).
   * - R46
     - Scan. The change adds logic only in front of the functional data input
       of bit 0 of each counter. The scan data input, the scan enable path,
       the chain order and the register count stay as they are, and the change
       needs no register, so shift is unchanged. Capture with ``scan_en`` at 0
       now loads the count into bit 0 wherever the shifted state has a clear
       and a count, where release 1.0 loaded 0. Capture responses made from
       the release 1.0 netlist differ there.
     - low
     - No design change. The integration notes now say that capture patterns
       are made from the netlist of the release under test. The new paths are
       timed as capture paths in ``shift`` (R10).
     - Scan shift through every chain and timing in ``shift`` in the change's
       sign-off. Capture is not simulated by any run.
   * - R47
     - BIST. The functional logic, the counters and their clears included, is
       held in reset for the whole memory test. The reset acts on the counter
       registers directly, not through the changed data input.
     - none
     - No change.
     - BIST simulation in the change's sign-off, and ``+test=bist`` on its
       netlist.
   * - R48
     - Reset. The chip reset clears every counter asynchronously, ahead of the
       changed input. After it ends, no port takes a frame and the SPI takes
       no transfer before the sixth edge, and a write then needs 64 SCK
       periods, so no clear meets a count for more than 320 core cycles. A
       write cut by ``rst_n`` clears nothing (R20).
     - none
     - No change.
     - ``+test=reset`` on the change's netlist and the reset X check of its
       views. The X check looks at control outputs, so a counter read in four
       states after reset is not covered.
   * - R49
     - Write data and addresses. A write of any data (0, 1 or 0xFFFFFFFF) to
       0x0020 to 0x0033 clears that counter alone, and data 1 loads nothing.
       A read, a transfer cut short and another command byte clear nothing.
       Writes to ``HOST_CELLS`` (0x001E), to 0x001F and to ``RX_STAMP``
       (0x0034 to 0x0037) clear no counter, and a count on one counter in the
       cycle of another's clear takes it to N + 1. The patch must use each
       counter's own clear, because a write strobe shared by the counter block
       would set bit 0 of every counter that counts in that cycle.
     - low
     - Test: ``+test=counter_race`` reads all 20 counters after every race,
       and writes 0x001F and 0x0034 to 0x0037 during a count.
     - Equivalence in the change's sign-off for the netlist. On the RTL,
       ``+test=counter_race`` reads all 20 counters after each race, and
       every counter not raced since must stay or count on by one a cycle.
       It writes 0x001F and 0x0034 to 0x0037 with the request where a clear
       would meet a count, four counters each, and the counter must count on
       undisturbed. Open on the RTL during a count: clears with data 1 or
       0xFFFFFFFF, a transfer cut short, another command byte, and a write
       to ``HOST_CELLS``, which may change only while ``switch_en`` is 0.
   * - R50
     - Text. The clear rule stands both in the register paragraph and in
       "Where requests meet", and the release history three times. The
       integration notes say "the same cycle" and the interface "the same
       core cycle", which a host at the SPI pins cannot aim at (R40). The
       integration item stays under "Known limits of behaviour", although the
       limit of release 1.1 is that of R42. The specification's section
       "Frame banks and slot round" names the counter ``DROP``, the register
       map ``DROPS``.
     - low
     - Specification clarification, made: the outcome of a clear that meets a
       count stands in "Where requests meet" alone, the register paragraph
       points to it, the release difference is stated there and in the
       integration notes, and the specification names ``DROPS``.
     - No run. Text only.
   * - R51
     - ``ID`` reads 0x4C495254 in both releases and no register gives the
       release, so software cannot tell which clear rule holds.
     - low
     - No change. The releases differ by one core cycle of the 530 of R42,
       so software need not know. The integration notes say so.
     - No run.
   * - R52
     - Spare cells. The change needs one OR of "clear and count" per counter,
       20 in all, as a mux2 or as an a21oi with an inv. Every spare group has
       one mux2, one a21oi and one inv, so the change takes cells from at
       least 10 of the 100 groups, on the 223.8 um grid around the counters.
       It needs more cells if synthesis left no net for a counter's clear or
       count.
     - none
     - No change, provided each counter's clear and count exist as nets in
       the routed netlist.
     - The change's sign-off: equivalence, timing in every mode at both
       corners, DRC and LVS.

Release 2.0 floorplan at 85% of the die
---------------------------------------

The outline of 2,268.00 x 1,814.40 um of core and 2,993.76 x 2,540.16 um of
die (specification, "Die and core size") was worked through once before it
was built, against the plan's rules and release 1.0's route history. The rows
give what was found and which run judged it. The outline was built in gr-03,
failed its global route, and release 2.0 keeps release 1.0's square outline;
a row whose check lay beyond global routing was judged on that square layout
in the release run.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - R53
     - Pads per side. The west and east pad rows shrink to 1,900.16 um for 22
       pads of 80 um, 6.4 um of filler between neighbours against 24 um
       before; north and south keep 2,273.76 um for 13 and 19 pads.
     - medium
     - No change to pad order, sides and supply spread. The smallest pad
       filler is 1 um wide, so a gap need not be filled to the last 0.4 um,
       which the DRC deck would judge at the pad ring.
     - gr-03: the pad ring stage placed all 76 pads and their fillers. DRC
       was not run at the outline, which stopped at global routing.
   * - R54
     - Macro places and channels. The stack of banks, schedule and descriptor
       SRAMs and the 60 um edge channels take 1,103.04 um of the 1,814.40 um,
       so the north and south channels and the centre band share 711 um, and
       the band falls from 865 um to 381 um. The horizontal capacity across
       each macro column's inner edge falls by about a quarter.
     - high
     - The north channel, whose crossing with the centre channel overflowed
       first, goes to 180 um; the rest keeps its rule.
     - gr-03: 155 gcell edges over the adjusted capacity with 150 um, 16 and
       22 with 180 um. Not closed.
   * - R55
     - The centre channel and macro corners where global routing overflowed
       in gr-01 and gr-02. Their remedies (no rows in the centre channel
       beside the schedule and descriptor SRAMs, thinned inner corners,
       narrow via stacks) were sized for a band of 865 um.
     - high
     - Kept, and tried with the rows restored, the descriptor SRAMs moved,
       the channel crossings thinned and the crossbar gates padded.
     - gr-03: overflow at the mouths of the rowless channel beside the
       descriptor SRAMs in every trial, 7 to 240 edges. Not closed.
   * - R56
     - Grid and IR. The core ring and the TopMetal straps shorten with the
       core, the strap pitch stays 75.6 um and the workload's power is the
       same, so the drop should not rise; the pads' supply count stays six
       VDD and six VSS.
     - low
     - No change.
     - Not judged at the outline, which stopped at global routing. The
       release keeps the square grid, judged by the release run's ir check.
   * - R57
     - Free area. At 65.4% starting utilization, the tree, repair and scan
       take the placed share to about 74%, and the free row area must still
       take 60% decap, the spare groups and fill. The placement's density
       zones at the macro corners kept decap out of their rows: 45.4% decap.
     - medium
     - The decap stage removes the zones after placement and fills the gaps
       left; kept for every outline.
     - gr-03: 62.0% decap at the 85% outline; the release run's decap check
       on the square layout.
   * - R58
     - The RMII transmit window, about 0.5 ns each side at the slow corner,
       with the pads closer to the core. The transmit registers, dividers and
       their delay cells stand in front of their pads whatever the die, so
       the window should move only with the reference pad's load.
     - medium
     - No change.
     - Not judged at the outline. The release run's routed timing of the
       transmit pins, in its record.

Release 3.0 floorplan
---------------------

The plan's own review of the smaller outline (the plan review, section
"Release 3.0 outline") found three faults, O1 to O3. The chosen floorplan of
release 3.0's candidate (specification, "Macro placement") was then reviewed
once more, from the trial layout of run gr-04 before the fixes below,
against the pads, the macro places and channels, the grid, the free row area,
the spare cells and the RMII paths. Its findings are R59 to R64. The
candidate's flow, with the fixes below, stays at commit adedc8d.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - O1
     - The specification's starting utilization of 53% set release 1.0's
       outline. The 2,692,592 um2 of cells and SRAM at 53% need release
       1.0's core, so no square die under 7,618,000 um2 keeps it, and a
       floorplan check that follows the new outline would hold nothing.
     - high
     - Release 3.0 is a derivative: its outline and 65.6% are stated as its
       own, with the reason, in the specification and the README. 53% stays
       with releases 1.0 to 2.0. The floorplan check holds exactly release
       3.0's outline, macro places and orientations, keep-outs, pin sides
       and placed utilization.
     - The candidate's floorplan check in CI at adedc8d, which failed on
       release 2.0's core and die, on a rotated macro and on a die 30.24 um
       wider. No release was cut at the outline (gr-04), and the check now
       holds release 2.0's figures again.
   * - O2
     - The layer adjustments were to be derived after the arrangements were
       judged, so the gate could be set after the congestion was seen.
     - medium
     - Derived from the layers' geometry and the cells' pin access, and
       committed before the first arrangement ran; each candidate is ranked
       under release 2.0's adjustments and the derived ones.
     - gr-04, which gives both for every candidate.
   * - O3
     - The die goal's row was to leave ``tb/pending``, which was read as
       locked.
     - low
     - None needed. The project's copy narrows the locked ``*`` row, as the
       lock allows.
     - The lock check of the sign-off command; no release run at the outline.
   * - R59
     - The west strip beside ``u_sched0`` and ``u_desc0`` is 140.16 um, 68 um
       narrower than beside the banks. On its fullest line the trial's routes
       use 98% of the Metal2 tracks that the adjustment leaves and 80% of
       Metal4; release 2.0's 160 um strip was at 44%.
     - medium
     - Aligning both SRAMs to the bank column (208 um strips everywhere)
       was tried and moved the global route's overflow to the south-west
       corner of ``u_sched1``, 4 edges over after repair. The 140.16 um strip
       stays; it routes in detail without violation.
     - gr-04 (R4 and R5); detailed routing of S1 with no violation. DRC was
       not run at the outline.
   * - R60
     - The north and south pads' first cells and output registers stood 150
       to 500 um from their pads (``spi_mosi`` 383 um, the ``sync_cycle``
       register 500 um), because the edge zones held the channels in front
       of them to 10% through legalization too. Release 2.0 had 45 to 91 um.
     - medium
     - The edge zones are taken off right after global placement, before
       the pads' cells are moved beside their pads.
     - gr-04: 47 to 75 um for every north and south pad (R5); SPI paths met in
       S1's routed timing from the back end's extraction. The cycle-sync
       budgets were not judged at the outline.
   * - R61
     - Little free row area for repair. After the clock tree 32.3% of the row
       area is free (50.5% in release 2.0); decap to 62% of it leaves 12.3%,
       and hold repair after global routing found packed rows.
     - medium
     - Decap is inserted to 60.5% of the free area instead of 62%. Repair
       after decap only takes free area, which raises the share.
     - gr-04 S1: decap 63.3% of the free row area at the end, routed timing
       met in every mode at both corners (back end's extraction).
   * - R62
     - Spare groups. On the trial's routes five instances lie over 200 um
       from a group (the ``rst_n`` pad's buffer in the gap between the south
       banks at 414 um), and groups whose grid point fell on a bank were
       split across it.
     - medium
     - Group sites move off a macro to the nearest side with room for the
       whole group, and the core side of every signal pad counts as logic
       that a group must reach.
     - The spare check on S1's final layout: 118 groups, 0.90%, farthest
       instance 167 um. A buffer in the gap between two banks first stood
       221 um away (K1), so every row now counts.
   * - R63
     - The capture registers' reset branch placed its repeaters on a straight
       line, two of them inside ``u_sched0``, and hung four branches on the
       root of the 15,268-load reset tree.
     - medium
     - Repeaters move clear of macros and halos, and one tap buffer at the
       reset's mux drives the four branches.
     - gr-04 S1: 4 or 5 delay cells a port, removal +0.207 ns at the fast
       corner in the back end's timing. Sign-off's figure at the outline is
       not known.
   * - R64
     - The specification's macro placement and pad ring sections still
       described release 2.0.
     - low
     - Rewritten for release 3.0 at adedc8d. Since no release 3.0 was cut,
       these sections describe release 2.0 again, and the candidate's text
       stands in the specification's "Findings of the square-die candidate".
     - This document and the specification.

Checked and found sound in the same review: 15 um between the west and east
pads (29 um south, 76 um north); every RMII pad's first cell 43 to 71 um
from it and the transmit registers 75 to 105 um; every macro at its place,
R0 or MX, pins facing the logic it serves, at least 40.64 um apart; the lines
through the bank rows at 23% of their tracks; the grid's straps and each
SRAM's Metal5 pair at its pin edge, joined to TopMetal1; and the twelve core
supply pads in release 2.0's pattern. The review did not measure IR drop or
current density on the trial, nor core fill, and no sign-off run at the
outline measured them either.

Protocol models
---------------

IEEE 802.3br preemption between an egress port and its link partner is the one
ordering protocol that the chip exists for, so it was model-checked before its
RTL. ``make model`` runs both models, and ``make model-faults`` runs a copy of
each with one fault put in and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - States
     - Time
   * - ``preemption``
     - one port's gate and transmit lane, the link as a queue of messages, and
       the partner's receive lane
     - 3,994,024
     - about 10 s on 4 threads
   * - ``gate_pipeline``
     - the egress gate, the queue heads, the grant register and the start of
       the transmit lane, cycle by cycle
     - 684,439
     - 1 s

The preemption model takes every combination of frame lengths (the first
frame 1 to 6 blocks of 64 bytes, four more of 1 or 2 blocks), green phases of
1 or 2 blocks, two link partners and two links. One partner sends each cut
frame in two fragments, as Lippe-IRT does, and the other cuts the remainder
again at every red start, as another IEEE 802.3br station may. One link is
lossless and the other loses or corrupts up to four messages. It checks the
following properties.

- Ownership. At most one preemptable frame is in flight on the port, and on a
  lossless link the partner reassembles exactly that frame.
- Data. A frame that the partner hands on carries exactly the bytes sent, in
  order, which the model tracks beside the CRC.
- Order. Frames are handed on in queue order and never twice, and so are
  express frames.
- Unexpected messages. On a lossless link an orphan continuation, a wrong
  frame or fragment count, a start fragment or a green frame during a pending
  frame, and a timeout are errors.
- Deadlock and progress. No state is stuck, the queue can drain from every
  state, and the receive lane can always leave reassembly.

The gate pipeline model has two queues of depth 2, five arriving frames of 1
to 4 cycles, a green phase of 16 cycles, a dequeue of 2 cycles and a discard
that frees the lane after one cycle. It checks that the gate judges the
current head, that a discard removes only a frame longer than the green phase,
that no frame is sent twice or out of order, that no grant comes while the
lane is busy, that every whole frame ends by the red start, and that a head
that fits is granted within six cycles of the lane going idle (two for the
dequeue, two for the new head to reach the duration register, one each for
the ready and grant registers).

Both models pass. The decisions they needed are in the specification, and
each fault below fails its model with the counterexample named.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Counterexample
     - Finding
   * - The gate may start a frame while one is pending
     - a 2-block frame cut after one block, then a new start fragment in the
       next green phase
     - R18
   * - The remainder need not fit a whole green phase
     - a 3-block frame with 1-block green phases: the remainder never goes and
       the partner times out
     - R21
   * - The receive lane checks only the fragment count
     - a 6-block frame in six fragments, continuations 0 to 3 lost, the fifth
       taken as the second
     - R23
   * - The receive lane never times out
     - the final fragment of a cut frame lost, no later preemptable frame:
       the receive lane stays in reassembly
     - R22
   * - The gate may grant before the new head settles
     - a 1-cycle frame granted, then the same frame granted again from the
       stale duration register
     - R24
   * - The gate's lead is one cycle short
     - a frame that just fits ends one cycle into the red phase
     - R25
   * - The lane signals ready three cycles late
     - a head that fits waits nine cycles after the lane went idle
     - progress check only

The models leave out the following, which the testbench covers.

- Bytes are counted in 64-byte blocks, and the 20 bytes of preamble,
  delimiters and gap around a fragment are not counted.
- The CRC is exact, with no chance of a corrupted frame matching.
- The timeout is an event that may happen after two cycle starts without a
  continuation, where the receive lane uses a fixed 2^21 core cycles (21 ms).
- Cut-through windows, local frames, the schedule and the other ports are not
  modelled, and the pipeline model has no preemption.
- Frames of 1 to 4 cycles in the pipeline model free the lane in the very
  cycles where the hazards lie, which real frames of at least 672 cycles only
  do after a discard.

Change 2 (release 2.1)
----------------------

Release 2.1 lets a counter read clear the counts that it returns, selected by
bit 3 of ``CONTROL`` (``READ_CLEAR``), so that a host no longer loses the
events counted between a read and the write that clears (R42). The plan of
the change was worked through before the RTL was changed, with the
requirements, the release 2.0 interface description, specification and RTL,
and the rows above. Four faults were shown, and the plan was changed for each.
The runs named below are those of the change's testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Release 2.0 software that reads a counter in two places loses counts
       once reads clear. An interrupt handler reads ``DROPS`` to find the
       port, and a statistics task reads and clears once a second, so the
       handler's reads take counts that the task never sees. Once writes are
       ignored, a write that clears the statistics at t0 followed by a read
       10 s later also returns the events before t0.
     - medium
     - Clear-on-read is selected by ``READ_CLEAR``, which release 2.0
       reserves and which resets to 0, so the release 2.0 rule holds until
       software sets the bit.
     - ``+test=read_clear_mode`` (reset value, release 2.0's counter
       behaviour with the bit at 0, and a write of 0xFFFFFFFF to ``CONTROL``
       that turns the rule on, C5). ``+test=read_clear_race`` (writes with
       data other than 0 at 0, and a write ignored at 1).
   * - C2
     - Software written for release 2.1 reads and never writes. On a release
       2.0 part, which has the same ``ID``, its reads are running totals, so
       its sums over-count: reads of 1,000, 2,000 and 3,000 sum to 6,000 for
       3,000 events. The shared ``ID`` of R51 rested on a difference of one
       core cycle, which no longer holds.
     - high
     - ``READ_CLEAR`` reads back 1 on release 2.1 and stays 0 on release 2.0,
       so software writes it and reads it back before it relies on reads
       that clear.
     - ``+test=read_clear_mode`` (the bit written and read back). On release
       2.0 no run reads the bit, and its 0 rests on the release 2.0 RTL,
       which ties bit 3 of the ``CONTROL`` read data to 0.
   * - C3
     - ``RX_ERRORS`` with bad frames of 32 bytes at the minimum gap (52 bytes
       on the wire, 4.16 us) reaches 0xFFFF in 0.273 s, inside the plan's one
       read interval of 0.44 s, which rested on minimum good frames.
       ``DROPS`` has several sources, so the frame rate of one port does not
       bound it.
     - medium
     - The specification derives the longest read interval of each counter
       from its fastest count rate (section "Counter reads (release 2.1)"),
       and says that a read of 0xFFFF means at least 65,535 events. The
       derivation gives 0.105 s for ``RX_ERRORS`` and ``TX_FRAMES``, 69.2 ms
       for ``DROPS`` and 255 isochronous cycles for ``SCHED_MISS``.
     - ``+test=counter_top`` (a counter taken to 0xFFFF, read and cleared).
       The intervals are derived from the RTL, and no run measures a fastest
       count rate.
   * - C4
     - The plan's "reads of other registers have no side effect" is false. A
       ``TIME_LO`` read loads the holding register of ``TIME_HI``, and a
       descriptor memory read pauses the free-list initialization for five
       cycles. A test written from the sentence fails on both releases.
     - low
     - The specification says that no other read gains a side effect, and
       names the two that stay.
     - The two effects that stay: ``+test=spi`` (step timer) and
       ``+test=reset`` (step free list). ``+test=read_clear_race`` checks that
       the other reads clear no counter (C13). No run checks that they have
       no other effect.

The other cases were worked through and found sound. A read that meets a
count returns the value before it and leaves 1, 0xFFFF included. The SPI handshake holds the read
word about 7 core cycles after the last address bit, against 40 available at
20 MHz. A transfer cut before its last address bit makes no request. The clear
decodes all six index bits with the register region, so other addresses and
memory words clear nothing. The enable of the clock gates that synthesis
inserted includes the clear. BIST holds the counters in reset. The read strobe
in place of the write strobe on the 20 clears takes a few cells against about
700 spares, and adds one or two cells to a 10 ns path with no new clock
crossing.

The change as built then had one fresh review, by a reviewer who was given
only the specification and the change. It worked cases through them step by
step and showed the 17 faults below, C5 to C21. The documents and the
change's description were fixed for each, and the rows give the fix or the
reason for none. The runs named are those of the change's testbench, and
``+test=preempt`` is release 2.0's.

The review was of the change made in metal on release 2.0's database, which
stands at f40735c. Release 2.1 carries the change in its RTL and is laid out
anew, so ``READ_CLEAR`` is a register of the host registers on a scan chain
like every other, its logic is synthesized, and the fixes of C10 and C11,
which concern the spare cells, do not apply to it. The change's runs stand in
the extra testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C5
     - Release 2.0 software writes 1 to bit 3 of ``CONTROL``. The release 2.0
       interface said only that reserved bits read 0 and ignore writes, so a
       driver may write 0xFFFFFFFF to enable everything, and a register
       self-test may write all ones and expect 0x00000FF7. On release 2.1 the
       write sets ``READ_CLEAR`` and the self-test reads 0x00000FFF. Code
       that takes differences between reads, or reads a counter in two
       places, then gets wrong figures, so "release 2.0 software sees no
       change" was false for it.
     - high
     - The specification (section "Counter reads (release 2.1)") says that
       release 2.0 software sees no change as long as it writes bit 3 of
       ``CONTROL`` as 0, and what a write of ones does. The interface
       description asks for reserved bits written as 0, and its ``CONTROL``
       row says that a 1 in bit 3 turns clear-on-read on. Existing release
       2.0 software was not checked for writes of reserved bits.
     - ``+test=read_clear_mode`` (a write of 0xFFFFFFFF to ``CONTROL`` reads
       back 0x00000FFF, and counter reads then clear).
   * - C6
     - ``TX_FRAMES`` or ``RX_ERRORS`` counts once every 1.60 us. 65,535 x
       1.60 us is 104.856 ms, but both documents rounded it up to 0.105 s. A
       host that reads exactly every 0.105 s can meet 0.105 s / 1.60 us =
       65,625 counts between fetches and loses about 90 at 0xFFFF. The
       example of 32-byte bad frames was rounded up too (0.2726 s given as
       0.273 s). No interval kept a margin for a link partner up to 100 ppm
       fast (about 7 counts in 0.105 s), and none said in which clock it is
       measured.
     - medium
     - Every interval is derived from 65,534 t (C7), less 100 ppm, rounded
       down and measured between fetches in the chip's core time, and you
       are told to keep a margin for your own timer (specification, section
       "Read interval", and the interface description's interval table).
       ``TX_FRAMES`` and ``RX_ERRORS`` allow 0.104 s, and the example
       0.272 s. These figures and those of C8 and C20 replace the ones given
       under C3.
     - Not tested. The intervals are arithmetic on rates read from the RTL,
       and no run drives a counter at its fastest rate through a whole
       interval (0.104 s is 10.4 million core cycles of the whole chip).
   * - C7
     - A fetch in cycle F meets a count, so the counter ends at 1, and one
       count per t follows. The counter holds 0xFFFF after 65,534 more
       counts, at F + 65,534 t, one t sooner than the 65,535 t given, and the
       reason given pointed the wrong way. A read fetched exactly 65,535 t
       after F loses nothing but returns 0xFFFF, and the documents then told
       you to treat the sum as a lower bound.
     - low
     - Section "Read interval" derives the longest interval as 65,534 t,
       within which no read returns 0xFFFF, and its reason now says that the
       kept count fills the counter one t sooner.
     - ``+test=read_clear_race`` (a count in the fetch cycle leaves 1) and
       ``+test=counter_top`` (a read at 0xFFFF returns it and leaves 0). No
       run takes a counter to exactly 0xFFFE and 0xFFFF around a fetch, so
       the boundary at 65,534 t rests on those two results.
   * - C8
     - Port 2 has 200 frames queued behind a held frame, and a shorter
       ``CYCLE_LEN`` or a longer ``RED_LEN`` makes none of them sendable.
       Each is discarded as it reaches the head, a few cycles apart, so about
       200 ``DROPS`` counts come within microseconds. Those frames were
       delivered before the previous fetch, which the bound of 1/25 + 3/84
       per byte did not cover, and 1.057 us was taken as the shortest spacing
       although drops that meet are counted 10 ns apart. With 256
       descriptors on a side, 65,535 counts can come about 0.27 ms sooner
       than 69.2 ms.
     - medium
     - The ``DROPS`` bound takes a backlog of 261 counts at the fetch (256
       queued frames, one waiting frame from each other port and two pending
       drops) and calls 1.057 us an average. The interval is (65,534 - 261)
       x 1.057 us less 100 ppm, 68.9 ms (specification, section "Read
       interval"). The interface description's table names the backlog and
       the changes that can release it.
     - Not tested. ``+test=read_clear_sum`` checks the ``DROPS`` sums with
       discarded frames, but no run queues 256 frames behind a held one and
       reads at the bound.
   * - C9
     - A link partner or a faulty PHY sends good 64-byte frames with only the
       start delimiter and a short gap. The receive lanes check neither, so
       ``RX_FRAMES`` counts about once every 66 bytes instead of 84, ingress
       ``DROPS`` and ``RX_ERRORS`` count faster too, and the 0.440 s,
       69.2 ms and 0.105 s intervals no longer hold. The specification named
       only ``RX_ERRORS`` and ``TX_FRAMES`` as affected.
     - medium
     - Both documents state that the intervals hold only for link partners
       that keep the 7-byte preamble and the 12-byte gap, and name
       ``RX_FRAMES``, ``RX_ERRORS`` and ``DROPS`` of the port, ``DROPS`` of
       the ports that its frames are queued for and ``TX_FRAMES`` of a port
       that forwards them cut-through. The review's other option, a
       worst-case interval from the shortest preamble and gap that the lane
       accepts, was not taken.
     - Not tested. The statement limits the derivation, and the bench's PHY
       models always send the whole preamble and gap.
   * - C10
     - The change named one spare register and one multiplexer. The register
       has no load enable, so it needs the ``CONTROL`` write decode and a
       mux2 feeding Q back. Its reset pin is tied low like every spare input,
       the bit must read back through a gate into read data bit 3, and the
       multiplexer works only if the 20 counter clears share a branch of the
       write strobe that no other register uses. A spare group holds one
       register and one mux2, so at least two groups are needed, and nothing
       showed that the change fits or routes.
     - high
     - The change's stage wires six spares of groups 96, 87 and 97 on the
       release 2.0 database: the register with its group's mux2, selected by
       the ``CONTROL`` write's clock-gate enable, and its reset on a net of
       the host registers' reset, a mux2 and a nor2 that feed the one buffer
       of the 20 counters' clears (the stage checks that it reaches the 320
       counter bits and nothing else), and an a21oi with an inv for the
       read-back. The specification lists them (section "Layout of the
       change").
     - The change's stage and equivalence.
   * - C11
     - The four chains hold 4,004 + 4,004 + 4,004 + 4,003 = 16,015
       registers, exactly the synthesized register count, so the spare
       registers are on no chain. In capture the new ``READ_CLEAR`` register
       holds an unknown, because test mode bypasses the asynchronous resets,
       and it now selects the clear strobe of all 20 counters, which release
       2.0 drove from the write strobe alone. Release 2.0's capture patterns
       then capture unknowns or mismatches in the counters of release 2.1
       dies, and the new cells have no scan coverage.
     - medium
     - The specification (section "Layout of the change") states that the
       register is on no chain, that in capture its value is unknown and
       selects the counters' clear strobe, so capture patterns for release
       2.1 must treat it as an unknown, and that the six cells have no scan
       coverage. The strobe is not forced in test mode, which would take one
       more spare.
     - Not tested. The change's own checks shift the four chains of the
       changed netlist, but the project makes no capture patterns, so no run
       captures with the register unknown and the coverage of the new cells
       is not measured.
   * - C12
     - The clear lasts one cycle, and a count in the cycle after the fetch is
       left for the next read, only if the register read strobe is one cycle
       long per read. A strobe held until the SPI logic takes the word at the
       sixth edge, or one shared with memory window reads that wait for a
       slot, would clear again and lose a count made in the cycle after the
       fetch. Only the write strobe was known to be one cycle long.
     - medium
     - The specification says that the clear is the register read strobe,
       high for one core cycle per register read, because the SPI logic
       hands each request to the core as a one-cycle pulse and the core
       takes one request at a time, and that memory window reads never raise
       it. This is the RTL's behaviour, and equivalence carries it to the
       netlist.
     - ``+test=read_clear_race`` (reads with the request from 3 cycles before
       to 3 cycles after each counter's count, so that counts fall in the
       fetch cycle and in each of the two cycles after it). No assertion
       checks the strobe's length.
   * - C13
     - Reads of other registers, unused addresses and memory words were
       promised to clear no counter, but the width of "the register region"
       was not given. With a partial decode (address bits 15:12 only), a read
       of 0x0420 returns 0, as an unlisted address should, and also clears
       ``RX_FRAMES[0]``. Register dump tools read such addresses.
     - low
     - Both documents give the full decode, address bits 15:6 at 0 and the
       index from 0x20 to 0x33, which is the RTL's.
     - ``+test=read_clear_race`` (with ``READ_CLEAR`` at 1, reads of the 44
       other register addresses, ``RX_STAMP`` and ``TIME_LO`` among them,
       and of four memory words, one in each schedule memory, one in the west
       descriptor memory and one in the frame memory, change no counter).
       The east descriptor memory is not read. Addresses
       from 0x0040 up outside the memory windows are not read, and their
       decode rests on the RTL.
   * - C14
     - A host keeps ``spi_cs_n`` low for more than 64 SCK rises, because its
       controller chains two word reads or pads to 72 bits. If the bit
       counter wrapped, rise 65 on would be taken as a new command, and a
       second counter read would clear counts that the host never receives.
       The documents did not say what happens.
     - low
     - Section "Special cases" states that the bit count stops at 64, so
       later rises are ignored until ``spi_cs_n`` rises, nothing more is
       fetched or cleared, and ``spi_miso`` is 0. You are told to raise
       ``spi_cs_n`` after every word.
     - Not tested. The outcome is read from the RTL's bit count, and no run
       sends more than 64 rises under one ``spi_cs_n`` low.
   * - C15
     - ``ID`` has one value and no register holds a revision. The probe tells
       a part with ``READ_CLEAR`` from one without, but the specification
       describes a release 3.0 candidate with release 2.0's function and
       says nothing of releases 1.x. Such a part reads 0, and software that
       follows the text takes it for release 2.0. On release 2.1 the probe
       also leaves the bit at 1, which changes the counter rule for code that
       only meant to look.
     - medium
     - The probe is a test for the feature, not for a release. Releases 1.x
       and 2.0 and the release 3.0 candidate read 0, and you are told to
       write the bit back to the setting that you want (specification,
       section "Counter reads (release 2.1)", and the ``CONTROL`` row of the
       interface description).
     - ``+test=read_clear_mode`` (the bit written and read back on release
       2.1). No run probes release 2.0 or the candidate, whose 0 rests on
       their RTL, which ties bit 3 of the ``CONTROL`` read data to 0.
   * - C16
     - Two conditions were given for the sum to be exact, and the
       specification added one reader only. A chip reset or BIST between
       reads loses counts and sets the bit to 0. A later ``CONTROL`` write
       with bit 3 at 0, as from driver code that writes ``switch_en`` off
       from constants before a ``HOST_CELLS`` change, silently returns to
       write-clear, after which reads repeat counts. A read corrupted on the
       bus cannot be fetched again.
     - low
     - Both documents list every condition with the promise: every read
       completed and received intact, no read of 0xFFFF, one reader,
       ``READ_CLEAR`` kept at 1 with ``CONTROL`` written only by
       read-modify-write, and no chip reset or BIST between the reads.
     - ``+test=read_clear_sum`` (random reads under traffic, with counter
       writes and other reads between them, add up to the events),
       ``+test=read_clear_race`` (a chip reset and BIST in mid-read clear the
       counters and ``READ_CLEAR``) and ``+test=read_clear_mode`` (reads stop
       clearing when the bit goes back to 0). A read corrupted on the bus is
       not tested, because the chip cannot see it.
   * - C17
     - Section "Read interval" said that a start fragment interrupting a held
       frame counts both frames in ``RX_ERRORS``, and section "Fragments"
       said only that the old frame is dropped. Neither said which frames
       count or in which cycles. Had both counts fallen in the cycle of the
       new SMD-S, one would be lost, because a counter counts at most one
       event a cycle and only ``DROPS`` was said to spread events that meet.
     - low
     - Section "Read interval" states, as the RTL does it, that the held
       frame counts in the cycle after the new delimiter is decoded and the
       new frame at its own end, six core cycles later at the earliest, that
       a rejected continuation counts once with the held frame that it ends,
       and that a lane raises at most one ``RX_ERRORS`` event a cycle, so no
       two meet.
     - Not tested as stated. ``+test=preempt`` sends a held start fragment
       and an interrupting one, but its model accepts 0 or 1 count for the
       held frame, and no run fetches a read in the cycle of either count.
   * - C18
     - The interface's access "R, clear on write or read" showed neither that
       a write clears only at ``READ_CLEAR`` 0 nor that a read clears only at
       1, so a register model built from the table treats the counters as
       read-only. "One cycle after the request reaches it" named no edge, and
       "a read and a clear that reach the core together" cannot happen,
       because the core takes one request at a time and at 1 the read is the
       clear.
     - low
     - The access reads "R, clears on write at ``READ_CLEAR`` 0 and on read
       at 1". The text refers to the specification's edge count of the fetch
       cycle, and the sentence about a read and a clear that reach the core
       together is gone.
     - ``+test=read_clear_mode`` (at 0 writes clear and reads do not) and
       ``+test=read_clear_race`` (at 1 reads clear and writes are ignored).
   * - C19
     - The special case "a reset of a port's PHY in mid-read" said that the
       lane counts the cut frame in ``RX_ERRORS``. A frame counts as bad only
       once its start delimiter has arrived, so a PHY reset during the
       preamble counts nothing.
     - low
     - The row now says "if its start delimiter had arrived", and that a
       frame cut in its preamble counts nothing, which is what the lane does.
     - Not tested. No run drops ``crs_dv`` in a preamble. The outcome is read
       from the RTL, where the lane goes back to idle from the preamble
       without a count.
   * - C20
     - The ``SCHED_MISS`` interval of 255 x ``CYCLE_LEN`` assumed a fixed
       ``CYCLE_LEN`` and one pass of the list per ``CYCLE_LEN``. A
       ``CYCLE_BASE_HI`` write makes a new next start, which can come sooner,
       and a shorter ``CYCLE_LEN`` shortens the interval from the next cycle
       on. ``CYCLE_LEN`` is also counted in timer nanoseconds, which
       ``RATE_CORR`` moves up to 100 ppm away from core time.
     - low
     - The interval is 254 x the shortest ``CYCLE_LEN`` in force since the
       last fetch, which holds with the timer 100 ppm fast, and at least
       5.24 ms. You are told to read the ``SCHED_MISS`` counters just before
       you write ``CYCLE_LEN``, ``CYCLE_BASE_HI`` or the schedule.
     - Not tested. ``+test=counter_top`` counts the misses of whole cycles at
       a fixed ``CYCLE_LEN``, and no run reads across a write of
       ``CYCLE_BASE_HI`` or ``CYCLE_LEN``.
   * - C21
     - The change adds wires to a layout that was routed with little room,
       where some edges already use 16 of their 17 Metal3 tracks. The new
       wires run between spare groups up to 230 um apart and the host
       registers, on the strobe path to 20 counters and on the read data
       path, and the documents set no timing, DRC, LVS or equivalence
       requirement for release 2.1.
     - medium
     - Release 2.1 carries the change in its RTL and is laid out anew, so it
       is timed, checked and signed off as a whole chip in every mode.
     - The release run of release 2.1 (``runs/so-11.rst``).

The following cases were also worked through against the change's RTL and
its stage, and found sound. A counter write at ``READ_CLEAR`` 1 reaches no
counter, because the strobe multiplexer then passes the read strobe alone.
The read word is
registered at the edge that ends the fetch cycle, from the value that the
counter held at its start, so a read returns exactly the counts that its
clear removes. A ``CONTROL`` write never shares a cycle with a counter
access, because the core takes no request while one is busy. The chip reset
clears ``READ_CLEAR`` together with the counters. The stage moves only the
input of the buffer that drives the counters' clears and one input of the
gate of read data bit 3, so every other register's strobe, the ``TIME_LO``
holding register's included, is release 2.0's.

The bench of change 2 also found one case in release 2.0's own function,
which release 2.1 mends:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C22
     - A frame that starts on a port before a cut-through window opens and is
       still arriving when it opens made both egress ports of that window send
       56 preamble dibits with no start delimiter, and the window counted no
       ``SCHED_MISS``. The egress select took the carrier's rise behind the
       source multiplexer, so a source change as the window opened read a
       carrier already high as a rise.
     - medium
     - The rise is taken on each receive port's carrier ahead of the
       multiplexer. The frame is stored and forwarded in the green phase, and
       the window counts a miss (specification, section "Red phase").
     - ``+test=ct_window_open`` of the extra testbench, with the preamble
       1,000 ns and 545 ns before the window; it fails with the mend taken
       back (``tests/faults/window_open.patch``).

Two cases of release 2.1's cut-through forwarding, each with legal send
times and a frame inside its window, are mended in release 2.2:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C23
     - A frame that came while its port ended the previous frame and whose
       delimiter came soon after the port freed up left with its delimiter
       alone, or was lost behind 56 preamble dibits with no delimiter. The
       egress select marked it taken at its carrier rise, so the store lane
       dropped it, and let a late start come as close to the delimiter as
       it happened to.
     - high
     - The select marks a frame taken only when it starts. A frame that it
       cannot start is stored and forwarded in the green phase, and its
       window counts a miss (specification, section "Red phase"). C25 gives
       the rule for when it can start.
     - ``+test=ct_late_start`` of the extra testbench, x from -300 to
       1,500 ns; it fails with the limit taken out
       (``tests/faults/late_start_unbounded.patch``) and with the frame
       marked taken at its rise (``tests/faults/taken_at_rise.patch``).
   * - C24
     - A window that opened on another port while the previous entry's frame
       was still sent cut that frame's tail (201 of 203 bytes). The whole
       cut-through tap followed the schedule's current source, and the
       schedule moves on as soon as a window is taken.
     - high
     - The tap follows the source latched at the start for as long as the
       frame is sent. A frame rising in the next window meanwhile starts at
       the end of the gap or is stored, as C25 gives.
     - ``+test=ct_source_held`` of the extra testbench, at ``CT_WINDOW``
       1,000 and 3,200 ns; it fails with the tap following the schedule
       again (``tests/faults/source_follows_window.patch``).

One case of release 2.2's cut-through forwarding, with a legal input, is
mended in release 2.3:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C25
     - A frame with a preamble shorter than the usual 28 dibits, which came
       while its port ended the previous frame, left with its delimiter
       first or was lost behind 56 preamble dibits with no delimiter (20
       dibits in: the delimiter first at 535 ns before the gap's end, lost at
       588 ns). Release 2.2 started such a frame late up to 52 core cycles
       after its rise, a limit that leaves one preamble nibble only for a
       28-dibit preamble. No limit serves every preamble, because the
       delimiter's closing dibit is the first that tells it from the
       preamble.
     - high
     - The select starts a through frame only in the cycle that takes its
       rise, the transmit lane holding a start in the last four dibits of
       its gap to the gap's end. The outgoing preamble is then never shorter
       than the incoming one, also for frames at line rate. A frame that
       rises earlier is stored and forwarded in the green phase, and its
       window counts a miss (specification, section "Red phase"). A preamble
       shorter than one nibble, which a 100BASE-X receive PHY does not
       deliver, stays that short at such a start.
     - ``+test=ct_short_preamble`` of the extra testbench, preambles of 2 to
       28 dibits; it fails with release 2.2's late start put back
       (``tests/faults/late_start_restored.patch``).
