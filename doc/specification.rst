Lippe-IRT specification
=======================

Lippe-IRT is a four-port PROFINET IRT switch with a cyclic scheduler for
motion-control drives. It is one flat chip with a pad ring in IHP SG13G2 and
runs from a single 100 MHz core clock. Each port connects to an external PHY
over RMII at 100 Mb/s, so every port moves one byte per 8 core cycles in each
direction, on all four ports at once. A rate-corrected nanosecond timer divides
time into isochronous cycles. Each cycle starts with a red phase, in which
planned frames are sent or cut-through forwarded at their planned times, and
ends with a green phase, in which ordinary frames are stored, queued by
priority and sent. A host configures the chip over SPI.

This document is the specification that the RTL, the testbench and its
reference model are written from. Pins, registers and timing constants are in
the Lippe-IRT interface description.

Units
-----

All logic is clocked by ``core_clk`` except the SPI shift logic and the
RMII capture registers. The RTL top is ``lippe_irt`` (pads and core), and the
core is ``irt_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Receive lane
     - ``rmii_rx``
     - 4
     - captures dibits with the capture clock, finds the preamble and
       delimiter, assembles bytes, checks CRC-32, timestamps the frame start,
       parses the header, reassembles fragments
   * - Transmit lane
     - ``rmii_tx``
     - 4
     - sends preamble and delimiter, serializes bytes to dibits on the falling
       core edge, generates or forwards CRC-32, keeps the inter-frame gap, ends
       and resumes fragments
   * - RMII clock
     - ``rmii_clock``
     - 4
     - divide-by-2 register, fixed delay to the reference pad, phase enable,
       capture delay and receive clock selection
   * - Cycle timer
     - ``cycle_timer``
     - 1
     - rate-corrected 64-bit nanosecond time, cycle start, red and green
       phases, ``ts_latch`` capture
   * - Schedule engine
     - ``schedule_engine``
     - 2
     - reads the schedule entries of two egress ports (west: 0 and 1, east: 2
       and 3) and starts each planned frame on time
   * - Frame bank
     - ``frame_bank``
     - 4
     - one SRAM of the shared frame memory, its cells, the slot round, word
       packing and unpacking
   * - Queue manager
     - ``queue_manager``
     - 2
     - ``QUEUES`` priority queues per egress port as linked lists of
       descriptors (west: ports 0 and 1, east: 2 and 3)
   * - Egress gate
     - ``egress_gate``
     - 4
     - each cycle, compares every head frame's end time with the port's own red
       start and selects a queue
   * - Egress select
     - ``egress_mux``
     - 4
     - feeds the transmit lane from a receive lane (cut-through), a frame bank
       read stream, or nothing
   * - Forwarding
     - ``address_table``
     - 1
     - 32 learned addresses with aging, flood mask for unknown and group
       addresses
   * - Host interface
     - ``spi_slave``, ``host_regs``
     - 1
     - SPI mode 0 slave, register file, windows into the memories, interrupt
   * - Memory test
     - ``mbist``
     - 1
     - March test of all eight SRAMs through their BIST ports
   * - Test control
     - ``test_control``
     - 1
     - mode decode, reset bypass, clock-gate test enable, BIST sequencing
   * - Wrappers
     - ``sram_1024x64``, ``sram_512x64``, ``sram_256x32``, ``clock_gate``,
       ``clock_mux``, ``sync_2ff``, ``reset_sync``
     -
     - each kit macro or special cell behind one wrapper

The sizing parameter ``QUEUES`` (priority queues per egress port, 2 to 8) is
set after the first synthesis so that the cell count comes nearest 32,000.
The line rate does not depend on it. The frame's queue is
``(PCP * QUEUES) / 8`` for a VLAN-tagged frame and 0 for an untagged one.
Queue ``QUEUES-1`` has the highest priority.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port ``clk``
     - 10 ns (``shift``: 40 ns)
     - all core logic
   * - ``p0_ref_clk`` .. ``p3_ref_clk``
     - divide-by-2 of ``core_clk`` in that port's ``rmii_clock``, defined on
       its output port ``pN_ref_clk``
     - 20 ns
     - forwarded RMII reference; the PHY launches receive data and samples
       transmit data on its rising edge; ``p0_ref_clk`` also times the
       cycle-sync outputs
   * - ``p0_rx_clk`` .. ``p3_rx_clk``
     - divide-by-2 of ``core_clk``: the reference on the core side of its
       pad, behind a second delay of three cells, defined at the output of
       the clock mux ``u_rx_clock`` in that port's ``rmii_clock``
     - 20 ns
     - captures that port's receive dibits; in test mode the mux gives the
       capture registers ``clk``
   * - ``spi_sck``
     - port ``spi_sck``
     - 50 ns at the fastest
     - SPI shift logic; in test mode these registers are clocked by ``clk``

The ``clk`` duty cycle is 45% to 55%. Input edges at the RMII and clock pins
are at most 1.2 ns (10% to 90%) and at least 0.12 ns.

Phase enable
~~~~~~~~~~~~

All four dividers are reset together, so the four references are in phase
with each other. The signal ``rmii_phase`` is 1 in the core cycle that ends
with a rising edge of the references, and 0 in the other. Every register
that hands data to or from an RMII reference loads only when ``rmii_phase``
says so, and each such register has a testbench assertion that checks it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Clears
   * - Chip reset
     - ``rst_n`` low (asynchronous assertion, release synchronized to
       ``core_clk`` by ``reset_sync``)
     - 100 ns (10 core cycles)
     - every register of the core, the SPI shift logic, the finished SPI word
       and its request toggle, the RMII dividers (so the references stop low)
   * - SPI transfer reset
     - ``spi_cs_n`` high, or ``rst_n`` low, or SPI not yet armed
     - 100 ns of ``spi_cs_n`` high between transfers
     - the SPI shift logic only (bit counter, shift register, command); the
       finished word and its request toggle are kept

The SPI shift logic has no free-running clock. It is reset asynchronously while
``spi_cs_n`` is high, ``rst_n`` is low, or the SPI is not armed, and released
directly at the fall of ``spi_cs_n``. That release is timed as recovery against
the first rise of ``spi_sck``. The arm flag is a ``core_clk`` register that the
chip reset clears and that is set when the synchronized ``spi_cs_n`` has been
seen high after the chip reset ended. A transfer that was in progress when
``rst_n`` was pulsed is therefore ignored to its end, and no register or memory
is written by its remaining bits.

A reset of the SPI transfer alone (``spi_cs_n`` raised in the middle of a
word) discards the partial word: no register or memory is written and no read
is started. After the chip reset ends, no port accepts a frame and the SPI
accepts no transfer until the arm flag is set. Counted from the first rising
edge of ``clk`` at which ``rst_n`` is high, the flag is set at exactly the
sixth edge: two edges for the reset synchronizer, one for the register that
releases the functional reset, two for the ``spi_cs_n`` synchronizer and one
for the flag. The ``spi_cs_n`` synchronizer first samples the pin at the
fourth edge. A transfer whose ``spi_cs_n`` falls before the fourth edge is
therefore ignored to its end. One whose ``spi_cs_n`` falls after the fourth
edge is taken, provided that its first ``spi_sck`` rise comes at least 5 ns
after the sixth edge, both taken at the pins. The 25 ns lead of ``spi_cs_n``
gives that time to a transfer whose ``spi_cs_n`` falls just after the fourth
edge. The arm flag's release of the transfer reset must reach the bit counter
and the shift register within those 5 ns, clock latencies included, and the
constraints bound it so.
On silicon, a ``rst_n`` rise close to an edge can be seen one edge later, so
the host starts its first transfer (``spi_cs_n`` fall) 100 ns after ``rst_n``
rises.

The chip must be reset after BIST, because the SRAMs then hold test patterns.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - ``func``
     - ``test_mode`` 0, ``bist_en`` 0, ``scan_en`` 0
     - normal operation
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free, ``clk`` at 25 MHz
     - four scan chains from ``scan_in[3:0]`` to ``scan_out[3:0]``; the SPI
       registers and the RMII capture registers are clocked by ``clk``,
       asynchronous resets are bypassed, clock gates are held open
   * - ``bist``
     - ``bist_en`` 1, ``test_mode`` 0, ``clk`` at 100 MHz
     - functional logic held in reset with every ``A_MEN`` at 0; the March
       test runs on all eight SRAMs; ``bist_done`` rises at the end and
       ``bist_fail`` reports the result

BIST sequence: ``bist_en`` is synchronized; ``test_control`` then holds the
functional logic in reset and all functional SRAM enables at 0 for three idle
cycles, raises every ``A_BIST_EN`` from a register, waits two idle cycles,
and starts ``mbist``. At the end ``mbist`` stops all BIST accesses, two idle
cycles pass, ``A_BIST_EN`` falls, two more idle cycles pass, and
``bist_done`` rises. ``bist_done`` and ``bist_fail`` hold until ``bist_en``
falls. No SRAM access of either port happens in the cycle before or after any
``A_BIST_EN`` change.

The memory test is March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) over 1,024 addresses with one operation a cycle, so one pass takes
10,240 cycles. The 512-word and 256-word SRAMs take part only inside their own
address ranges. Four passes run, with the data backgrounds all zeros, a
checkerboard (01 in every bit pair, inverted on odd addresses) and two words
of a 64-bit LFSR. Before each LFSR pass the LFSR steps 64 times, one step a
cycle, and after every pass six cycles let the last reads be compared. With
the two-stage synchronizer of ``bist_en`` and the idle cycles above,
``bist_done`` rises at the 41,130th rising edge of ``clk``, counting as the
first the edge that first takes ``bist_en`` at 1. The length does not depend
on the data or on a failure, so test equipment can wait for that fixed count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fbank0`` .. ``u_fbank3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - frame memory, 64 cells of 128 bytes per bank
   * - ``u_sched0``, ``u_sched1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - schedule entries of ports 0 and 1 (west) and 2 and 3 (east)
   * - ``u_desc0``, ``u_desc1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - queue descriptors, west and east

Each SRAM sits in its wrapper, which ties ``A_DLY`` to 1, drives both
clock pins from ``clk``, and registers ``A_DOUT`` in a register at the
macro's pins. Read data is therefore available to the logic two rising
edges after the edge that took the address. The SRAMs' clock-to-output is
7.35 ns at the slow corner, so nothing else is on that path.

Cell
~~~~

A cell is 128 bytes, 16 words of 64 bits, at word address
``cell * 16 + word`` of its bank. Byte ``k`` of a frame lies in word
``(k mod 128) / 8`` of the frame's ``(k / 128)``-th cell, at bits
``8*(k mod 8) + 7`` down to ``8*(k mod 8)``. Cells of one frame are chained
by a link table in the frame bank. A frame of up to 1,522 bytes takes up to
12 cells. Frames are stored with their frame check sequence.

Cells ``64 - HOST_CELLS`` to 63 of every bank are owned by the host (register
``HOST_CELLS``). The receive lanes never take them, and reference counting
never frees them. The host writes locally sent red frames into them through
the frame memory window.

Schedule entry
~~~~~~~~~~~~~~

One 64-bit word. Port 0 uses entries 0 to 255 of ``u_sched0`` and port 1
entries 256 to 511; ports 2 and 3 likewise in ``u_sched1``. A port's entries
are read in order from its first entry at each cycle start, and the list ends
at the first entry with ``last`` set or with ``valid`` clear. Send times must
rise along the list.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``send_time``
     - ns from the cycle start at which the first preamble dibit is to be on
       the port's pins, before line-delay compensation
   * - 39:24
     - ``frame_id``
     - expected PROFINET FrameID
   * - 50:40
     - ``length``
     - frame length in bytes, destination address to frame check sequence
   * - 53:51
     - ``source``
     - 0 to 3: cut-through from that receive port; 4: local frame from host
       cells; 5 to 7: reserved (entry skipped)
   * - 55:54
     - ``bank``
     - bank of a local frame's first cell
   * - 61:56
     - ``cell``
     - first cell of a local frame (following cells are ``cell + 1`` onwards
       in the same bank)
   * - 62
     - ``last``
     - last entry of the port's list
   * - 63
     - ``valid``
     - entry in use

A local frame is stored without its frame check sequence, and the transmit
lane appends it; ``length`` then counts the sequence too.

Descriptor
~~~~~~~~~~

One 32-bit word in ``u_desc0`` (west) or ``u_desc1`` (east). Descriptors
form one linked list per queue and a free list.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - ``bank`` of the frame's first cell
   * - 7:2
     - ``cell``
   * - 18:8
     - ``length`` in bytes, frame check sequence included
   * - 26:19
     - ``next`` descriptor
   * - 31:27
     - reserved; the remainder of a cut frame is held by the port's egress
       select, not by its descriptor

After the chip reset, each queue manager chains the 256 descriptors of its
side into the free list. It writes one descriptor per core cycle in address
order. Descriptor n gets ``next`` = n + 1 (descriptor 255 gets 0), and all its
other bits are 0. Counted from the first rising edge of ``clk`` at which
``rst_n`` is high, as for the arm flag in the section Resets, descriptor n is
written at edge n + 5, so the last one is written at edge 260. The descriptor
memories keep their contents through a reset, and a descriptor that has not
been written yet reads as the word it held before.

A host read of a descriptor memory pauses the initialization of that side for
five core cycles. The edges are counted from the SCK rise that samples the
read's last address bit, and the first ``core_clk`` edge after that rise is
the first. No descriptor is written at the seventh to eleventh edges, the read
takes its word at the eighth, and the initialization resumes at the twelfth
with the descriptor that was next. Every such read therefore ends the
initialization five cycles later. A read transfer that is cut short after its
last address bit has already made its request (section SPI), so it pauses the
initialization in the same way. On silicon, an SCK rise close to a core edge
can be seen one edge later.

Frame banks and slot round
--------------------------

The four banks form one shared frame memory of 256 cells. Any receive lane can
write a cell in any bank, and any egress port can read any bank. Each bank
runs a slot round of 16 core cycles: slots 0 to 3 write for receive lanes 0
to 3, slots 4 to 7 read for egress ports 0 to 3, slots 8 and 12 serve the
host, and the other slots are idle or serve cell and link bookkeeping.
Every reader and writer therefore moves one 32-bit half word per 16 cycles,
twice the line rate, which leaves each lane and port a whole round of slack.
Each receive lane's store lane packs its bytes into half words and writes them
with the SRAM bit mask, and each egress select unpacks the half words it reads
into its byte stream, so that only 32-bit half words and their masks cross
between the banks and the lanes. Half words rather than whole words keep the
packing and read buffers at half the size.

A frame with several destinations (flooded or group addressed) is stored once,
with a reference count equal to its number of destination ports. Its cells are
freed when the last of them has sent it. A frame is queued only after it was
received completely and with a correct frame check sequence; a bad frame's
cells are freed at once.

When no cell is free at the start of a frame, or a frame runs out of cells,
the frame is dropped and counted in ``DROPS`` of that receive port.
When an egress queue has no free descriptor, the frame is not queued to that
port, and the drop is counted on the egress port.

Egress
------

Red phase
~~~~~~~~~

During the red phase a port sends only planned frames. For each egress port
the schedule engine holds the next entry of the port's list. An entry starts
when the cycle offset reaches ``send_time - LINE_DELAY[port] - START_LEAD``,
where ``START_LEAD`` is the fixed number of nanoseconds between the start
command and the first preamble dibit on the pins (given in the interface
description).

- A local entry (``source`` 4) sends ``length - 4`` bytes from the host cells
  and appends the frame check sequence.
- A cut-through entry (``source`` 0 to 3) opens a window on that receive
  port. A frame is taken when its first preamble dibit is on the receive pins
  from ``send_time - LINE_DELAY - CT_WINDOW - D`` to
  ``send_time - LINE_DELAY + CT_WINDOW - D``, with D in ns. D holds the 80 ns
  lead that the schedule engine adds to both edges and the receive lane's
  delay in detecting the preamble. The first frame whose preamble the receive
  lane detects inside the window is forwarded. The transmit lane starts its own
  preamble when the
  incoming preamble is detected and extends it until the incoming start
  delimiter comes through, so the delimiter and every byte behind it leave a
  fixed number of cycles after they arrived, whether the frame came early or
  late in the window. The outgoing preamble is two dibits longer than the
  incoming one (30 dibits for the usual 28), so the delimiter keeps the
  incoming frame's nibble position counted from ``tx_en``'s rise. A frame
  that a window takes keeps its receive port as its source to its last byte,
  also when the next entry's window opens on another port while it is sent.
  A frame whose preamble is detected while the port is in the last four
  dibits of the gap after its previous frame, a forwarded one included,
  starts when the gap ends, and its first dibit waits up to one reference
  period so that the same nibble position holds. Its outgoing preamble is
  then up to two dibits shorter than the one above, so never shorter than
  the incoming preamble. This covers frames that follow each other at line
  rate, and with ``LINE_DELAY`` 0 a frame whose first preamble dibit comes up
  to about 150 ns before the end of the port's gap. A frame whose preamble is
  detected earlier, while the port still sends or has more of its gap left,
  is not started late. The delimiter's closing dibit is the first that tells
  it from the preamble, so the port cannot know how much preamble is left,
  and a later start could leave without a preamble nibble ahead of the
  delimiter. A 100BASE-X PHY, which sends /J/K/ in place of a burst's first
  two nibbles, would then lose the delimiter. Such a frame is stored and
  forwarded in the green phase, and its window closes and counts in
  ``SCHED_MISS``. An incoming preamble shorter than one nibble, which a
  100BASE-X receive PHY does not deliver because it gives /J/K/ back as two
  preamble nibbles, leaves such a start equally short. A frame whose preamble
  began before its window opened is also stored and forwarded in the green
  phase. The received frame check sequence is forwarded, not
  generated again, so a frame corrupted on the cable stays corrupted. The
  FrameID is the two bytes after EtherType 0x8892, behind a VLAN tag if there
  is one. A frame with another EtherType has no FrameID and counts as a
  mismatch. If the received FrameID differs from the entry's, or the frame is
  longer or
  shorter than ``length``, or the receive lane reports a CRC error or
  ``rx_er``, the transmit lane inverts every dibit that it has not yet sent
  from that moment, so the frame ends with a wrong frame check sequence. If no
  preamble is seen before the window closes, the entry is skipped and
  ``SCHED_MISS`` of the port counts it. A cut-through frame is not stored for
  green forwarding.

Cut-through latency, from the first receive dibit of a byte at the pins to the
first transmit dibit of the same byte at the pins, is a fixed
``CT_LATENCY`` core cycles, at most 21, without contention. The schedule is
computed with it. Its exact value is given in the interface description.

Green phase
~~~~~~~~~~~

In the green phase a port sends queued frames. Every core cycle the egress gate
of each port compares the time each queue's head frame needs with the time left
until the port's own red start, and grants the highest-priority queue whose
head frame fits. The port's own red start is the next red boundary less
``LINE_DELAY[port]`` and less ``START_LEAD``, so rate correction and
compensation are both included. The time left is reloaded every cycle from the
cycle timer. A head frame needs ``(length + 20) * 80`` ns (preamble, delimiter
and inter-frame gap included). With ``sched_en`` at 0, or with no cycle
running, the gate keeps no red phase, and a port sends queued frames at any
time, also across cycle starts.

Rules of the gate, in order:

1. While a port holds a cut frame (its front part was sent), the gate grants
   only the remainder of that frame, timed by the remaining length plus 20
   bytes (6 preamble bytes, the continuation delimiter, the fragment count and
   the gap). Clearing the port's ``preempt`` bit leaves a held remainder,
   which is sent as usual. A remainder that can never be sent is discarded
   under rule 4, and the queues are then served again.
2. A frame that fits is sent whole as an express frame (0xD5), also on a
   preemption-capable port.
3. On a port whose partner is marked preemption capable (``CONTROL``
   ``preempt`` bit), a frame that does not fit may be started as a preemptable
   frame if it can be cut: the first fragment, cut after a multiple of 64 frame
   bytes and closed with its 4-byte mCRC and the gap, ends by the red start,
   both fragments are at least 64 bytes including their CRC, and the
   remainder fits in one whole usable green phase. A frame is cut at most
   once, so its remainder is never cut again. The transmit lane cuts it at the
   last such boundary before the red start. The remainder is taken as the
   frame's time less the time left now, plus 100 bytes (one 64-byte step, the
   mCRC, the gap and the continuation's 20 bytes).
4. A head frame or a held remainder that can never be sent is discarded, its
   cells are released and ``DROPS`` of the egress port counts it once. The usable green phase is
   ``CYCLE_LEN - RED_LEN - LINE_DELAY - START_LEAD`` less the gate's own
   110 ns: 30 ns for its pipeline and 80 ns because a start that reaches the
   transmit lane in the last four dibits of the previous frame's gap waits
   for the gap to end. The gate counts every head frame against the time left
   less the same 110 ns. On a port without preemption a frame can never be sent when its time
   is longer than the usable green phase. On a preemption-capable port a frame
   of at least 128 bytes can never be sent when its time plus 100 bytes is
   longer than two usable green phases, and a shorter frame when its time is
   longer than one. A held remainder is never cut again, so it can never be
   sent when its time from rule 1 is longer than one usable green phase. The
   gate then discards it ahead of every queue, the port's ``cut_pending`` bit
   clears and every cell of the cut frame is released. This happens only
   after a change of ``CYCLE_LEN``, ``RED_LEN`` or ``LINE_DELAY`` while the
   remainder is held, and the link partner drops the unfinished frame when
   the port's next frame starts. Any other frame that does not fit is held
   until the next green phase.

Fragments
~~~~~~~~~

Fragments follow the IEEE 802.3br frame format. An express frame starts with
seven preamble bytes and the start frame delimiter 0xD5. A preemptable frame
starts with seven preamble bytes and SMD-S (0xE6, 0x4C, 0x7F or 0xB3, by the
frame count modulo 4); each continuation starts with six preamble bytes,
SMD-C (0x61, 0x52, 0x2A or 0x9E, by the same frame count) and a fragment
count byte (0xE6, 0x4C, 0x7F or 0xB3, by the fragment number modulo 4). Every
fragment but the last ends with the mCRC: the running CRC of the frame's bytes
so far, with its last two bytes inverted (the frame check sequence XOR
0x0000FFFF). The last fragment ends with the frame's own frame check sequence.
A receive lane reassembles one preemptable frame at a time, checks every mCRC,
queues the frame only after its last fragment, and drops an orphan
continuation, one with the wrong fragment count and a new start that
interrupts an unfinished frame (the old one is dropped). A first fragment with
a bad mCRC counts once in ``RX_ERRORS``, and its continuation counts again as
an orphan. A held first fragment whose continuation has not started within
2^21 core cycles (20.97 ms) is dropped and counted in ``RX_ERRORS``.

Forwarding
~~~~~~~~~~

The address table learns the source address and receive port of every good
frame. The destination is looked up as soon as the header is received, and
the source is learned at the end of a good frame, so a frame to an address
learned during its own reception floods. A destination address with the group
bit set, or one that is not in the table, floods to every enabled port but
the receive port. A known address goes to its port, and a frame whose known
port is the receive port is dropped. A frame whose only destination is a
disabled port is dropped at once and not counted. Entries age out after
``AGE_TIME`` milliseconds without a frame from
that address. The table holds 32 addresses. When it is full, a new address
replaces the oldest entry, which is the one whose address has gone longest
without a frame. The table keeps its entries in the order of their last frame
(the frame that learned the address, or the last frame from it since), so of
two entries whose last frames came in the same millisecond, the one whose
frame came first is the older. An address that was just learned is the newest
entry and is replaced only after all 31 others. When 32 addresses are learned
one after the other and 4 new addresses follow, for example, the new
addresses replace the first, second, third and fourth, in that order.

Cycle timer
-----------

The timer holds 64-bit nanoseconds and 24 fraction bits. Every core cycle it
adds 10 ns plus ``RATE_CORR`` (a signed 24-bit value in units of 2^-24 ns per
cycle, so ±100 ppm is about ±16,777). A cycle starts when the time reaches the
next cycle start, which is ``CYCLE_BASE`` plus a whole number of
``CYCLE_LEN``. The timer compares times as unsigned 64-bit numbers. When the
next start already lies behind the time, because a ``TIME_HI`` load moved the
time forward, a ``CYCLE_BASE_HI`` write gave a start in the past or
``CYCLE_LEN`` was 0 for a while, one cycle starts at once. If further starts
of the grid have passed as well, no cycle starts for them. The timer moves
the next start to the first start of the grid more than 1,000 ns after the
cycle that it started (within 4 ns of 1,000 ns over the ``RATE_CORR``
range), and the cycles run on from there. The new next start is in place 90
core cycles after that cycle start for a step of any size, and a start of the
grid that falls within them is skipped as well, so a ``CYCLE_LEN`` below
about 90 ns gives at most one cycle start per 1,000 ns, each on the grid. A
load that moves the time back keeps the next start, so no cycle starts until
the time reaches it. The cycle that a time step starts runs each port's list
from its first entry, like every cycle, and the next start ends it. Entries
that it has not reached by then are not sent, and a cut-through window that
is still open closes and counts in ``SCHED_MISS``, so a planned frame is sent
at most once in each cycle. The red phase lasts ``RED_LEN`` ns from the cycle start, and the
green phase the rest. ``sync_cycle`` is high for one 20 ns reference period
at each cycle start and ``sync_red`` is high during the red phase. Both
change at most once per reference period, in the transmit phase. A rising
edge on ``ts_latch[n]`` (synchronized by two registers) copies the time into
``TS_LATCHn`` and sets an interrupt flag.

Host interface
--------------

SPI mode 0 (clock idle low, data sampled on the rise), most significant bit
first. A transfer is one word access:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Write
     - Read
   * - command
     - 8
     - 0x02
     - 0x03
   * - word address
     - 16
     - register or memory word
     - register or memory word
   * - dummy
     - 8
     - none
     - 8 bits, ignored by the chip, in which the core fetches the word
   * - data
     - 32
     - write data
     - read data on ``spi_miso``

``spi_miso`` is launched on the rising edge of ``spi_sck`` for the next bit,
so the host samples it on the following rise. A write takes effect after its
32nd data bit; a transfer cut short writes nothing. Other command bytes are
ignored to the end of the transfer. ``spi_cs_n`` must fall at least 25 ns
before the first ``spi_sck`` rise (lead) and may rise 25 ns after the last rise
(lag). It must stay high at least 100 ns between transfers.

The finished word and its request toggle cross to ``core_clk`` through a
two-register synchronizer; the core acknowledges it with a toggle back. The
read fetch, including the wait for a memory slot, finishes within the dummy
byte (400 ns at 20 MHz). The register and memory map is in the interface
description.

Counter reads (release 2.1)
---------------------------

Release 2.1 lets a counter read clear the counts that it returns, so that you
can keep exact totals without a write after each read. Bit 3 of ``CONTROL``,
``READ_CLEAR``, selects the rule for all 20 counters. It resets to 0.

.. list-table::
   :header-rows: 1

   * - ``READ_CLEAR``
     - Counter read
     - Counter write
   * - 0
     - returns the value and clears nothing
     - clears the counter (any data), keeping a count made in the clear's
       cycle
   * - 1
     - returns the value and clears the counts that it returns, keeping a
       count made in the fetch cycle
     - ignored

With the bit at 0 the counters behave as in release 2.0. Software written for
release 2.0 therefore sees no change as long as it writes bit 3 of
``CONTROL`` as 0, as the interface description asks for every reserved bit.
Software that writes ones to reserved bits (0xFFFFFFFF to ``CONTROL``, for
example) sets ``READ_CLEAR``. It then reads 0x00000FFF back where release 2.0
returned 0x00000FF7, and each of its counter reads clears the counts that it
returns.

With the bit at 1 the core fetches a read in one core cycle, the fetch cycle.
The read returns the value that the counter held at the start of that cycle,
and the counter ends the cycle at 0, or at 1 if it counts in that cycle. The
sum of your reads of a counter then equals the events that it counted, at any
read rate, as long as all of the following hold from the first read to the
last.

- Every read is completed and its word reaches you intact. The counts of a
  read that is cut short after its request or corrupted on the bus are
  cleared and cannot be fetched again.
- No read returns 0xFFFF (section "Read interval").
- Only one part of your software reads the counters, because a read takes the
  counts from every other reader.
- ``READ_CLEAR`` stays at 1. A ``CONTROL`` write with bit 3 at 0 returns the
  counters to the release 2.0 rule without a trace. Reads then no longer
  clear, and each read returns again the counts that the one before it
  returned. Write ``CONTROL`` only by read-modify-write.
- No chip reset and no BIST run comes between the reads. Both clear every
  counter and ``READ_CLEAR``, and the counts since the last fetch are lost.

The clear is the register read strobe, which is high for exactly one core
cycle per register read, because the SPI logic hands each request to the core
as a one-cycle pulse and the core takes one request at a time. It is decoded
with the counter's whole six-bit index (0x20 to 0x33) and the register
region, which is address bits 15:6 at 0, in place of the write strobe. Memory
window reads have their own requests and never raise the register read
strobe. Other registers, unused addresses and memory words therefore clear no
counter, and the read data path returns the value from before the clear. No
other read gains a side effect. A read of ``TIME_LO`` still loads the holding
register of ``TIME_HI``, and a read of a descriptor memory still pauses that
side's free-list initialization (section Descriptor), as in release 2.0.

To test a part for the feature, read ``CONTROL``, write it back with bit 3 at
1 and read it again. A part that has ``READ_CLEAR`` returns 1. Releases 1.x
and 2.0 reserve the bit, ignore the write and read 0, and so does the release
3.0 candidate, which carries release 2.0's function (section "Findings of the
square-die candidate"). The probe therefore tells you whether the feature is
there, not which release you have. On a part that has the feature the probe
leaves the bit at 1, so write ``CONTROL`` once more with bit 3 at the setting
that you want. Each write sets every field of ``CONTROL``, so write the other
bits as you read them. After a chip reset the bit is 0 again. No counter
counts after the reset until ``switch_en`` or ``sched_en`` is set, so if you
set ``READ_CLEAR`` in the write that enables the switch, every count is made
under the clear-on-read rule.

A read's request leaves the SPI logic at the ``spi_sck`` rise that samples the
last address bit, which is the 24th rise of the transfer (bit count 23).
Counting from that rise, with the first ``core_clk`` edge after it as the
first, the request leaves the synchronizer at the second edge, is taken at the
third and decoded at the fourth. The fetch cycle ends at the fifth edge, where
the read word is registered and the clear takes effect. The word is handed to
the SPI logic at the sixth edge and leaves on ``spi_miso`` from the rise that
samples the last dummy bit (the 32nd), 8 SCK periods or 40 core cycles later
at 20 MHz. A write is taken in the same way from the rise that samples its last
data bit (the 56th), so a write of ``CONTROL`` takes effect at the fifth edge
after that rise. The time that reads, ``TS_LATCH``, ``RX_STAMP`` and the cycle
logic see runs three registers behind the timer's adder, so it starts to
count three cycles after the register when a write loads or starts the timer.
The interface description (``TIME_LO`` and ``TIME_HI``) gives the time that a
read returns after such a write. On silicon an SCK rise close to a core edge
can be seen one
edge later.

Read interval
~~~~~~~~~~~~~

With the bit at 1, you must read each counter often enough that no read
returns 0xFFFF. If t is the shortest time between two counts, the worst case
has a count in the fetch cycle, which the counter keeps as 1, and one count
every t after it. The counter then holds 0xFFFF from the cycle 65,534 t after
the fetch, one t sooner than without the kept count. A read fetched later
returns 0xFFFF, and a count after that is lost. The longest read interval is
therefore 65,534 t, measured between fetches in the chip's core time (the
``clk`` pin). Each interval below is 65,534 t less 100 ppm, for a link
partner up to 100 ppm fast against the chip and for ``RATE_CORR``, rounded
down. Keep a margin for your own timer as well.

The rates below assume 100 Mb/s (80 ns per byte) and link partners that keep
the 7-byte preamble with its start delimiter and the 12-byte minimum gap,
which add 20 bytes to every frame on the wire. The receive lanes check
neither the preamble length nor the gap. A partner or PHY that shortens them
makes ``RX_FRAMES``, ``RX_ERRORS`` and ``DROPS`` of its own port count
faster, and also ``DROPS`` of every port that its frames are queued for. It
makes ``TX_FRAMES`` of a port that forwards its frames cut-through count
faster too, because a forwarded frame's preamble follows the incoming one.
The intervals of these counters hold only for partners that keep the
preamble and the gap. ``SCHED_MISS`` does not depend on the partner.

- ``RX_FRAMES``. A good frame has 64 to 1,522 bytes, so it takes at least
  84 bytes on the wire, 6.72 us. A preemptable frame counts once, at its last
  fragment, and takes longer. 65,534 x 6.72 us less 100 ppm is 0.4403 s,
  so the interval is 0.440 s.
- ``RX_ERRORS``. A frame counts as bad once its start delimiter has been
  received, whatever its length, so the shortest bad frame ends at its
  delimiter and takes 20 bytes, 1.60 us. A continuation with the wrong
  fragment count has six preamble bytes, its delimiter and the count byte,
  and also takes 20 bytes. It counts once, and the held frame that it ends is
  not counted again. A start fragment that interrupts a held frame drops the
  held frame, which counts in the cycle after the new delimiter is decoded.
  The new frame counts at its own end, in ``RX_FRAMES`` or ``RX_ERRORS``, six
  core cycles later at the earliest. The held fragment took 24 bytes of its
  own (its mCRC included), so no port averages more than one count per
  20 bytes. A lane raises at most one ``RX_ERRORS`` event in a cycle. Where
  a held frame times out in the cycle of an interrupting start or of a
  rejected continuation, both concern that one frame, which counts once.
  Events of one port therefore never meet, and none waits to be counted.
  65,534 x 1.60 us less 100 ppm is 0.1048 s, so the interval is 0.104 s. Bad
  frames of 32 bytes (52 bytes on the wire) would allow 0.272 s.
- ``TX_FRAMES``. A transmit lane sends a 7-byte preamble and a delimiter before
  every frame and keeps a 12-byte gap after it, so it counts at most one frame
  per 20 bytes, 1.60 us, and the interval is 0.104 s as for ``RX_ERRORS``.
  It comes near that only when it forwards short fragments in cut-through
  windows or sends local entries shorter than 64 bytes. A port that sends
  frames of at least 64 bytes, as every green frame is, counts at most one
  per 84 bytes, and 0.440 s applies.
- ``DROPS``. Port N's counter has three sources. A frame received on port N
  that finds no free cell is dropped at most once, and the shortest frame that
  reaches the store has 5 bytes after its delimiter, because the receive lane
  holds back 4 bytes for the CRC check. It takes 25 bytes. A frame for port N
  that finds no free descriptor, and a head frame that port N's gate discards,
  are both good frames queued from the other three ports, each of which
  delivers at most one per 84 bytes, and each frame is refused or discarded at
  most once. The sum is 1/25 + 3/84 = 0.0757 drops per byte, one per
  13.21 bytes or 1.057 us on average. It is an average over the interval and
  not a spacing, because drops that meet are counted in consecutive cycles,
  10 ns apart. The rate does not cover the backlog that is already waiting at
  the fetch. That is up to 256 frames queued for port N (every descriptor of
  its side), one frame from each of the other three ports that was received
  before the fetch and is queued or refused after it, and up to two drops
  that wait in the counter's own backlog, 261 counts in all. A queue fills
  behind any held frame, and a change of ``CYCLE_LEN``, ``RED_LEN``,
  ``LINE_DELAY`` or ``preempt`` can make every frame in it unsendable. The
  gate then discards them at one head frame per 16 core cycles, in green
  phases only (256 frames take 41 us of green phase).
  (65,534 - 261) x 1.057 us less 100 ppm is 68.96 ms, so the interval is
  68.9 ms.
- ``SCHED_MISS``. A miss is a cut-through entry whose window closes without a
  frame, or with a frame that the port could not start in time (section
  "Red phase"). A port's list has at most 256 entries per isochronous cycle, and the
  engine takes at least 8 core cycles for each entry (one to issue its read,
  two for the SRAM and its output register, one each for the entry register,
  the time register and the compare, one to open the window and one to close
  it). While the schedule stays as it is, each entry misses at most once a
  cycle, at the same offset in every cycle. An interval of 254 cycles then
  holds misses of at most 255 cycles, 65,280, even with the timer 100 ppm
  fast against core time through ``RATE_CORR``, so the interval is
  254 x ``CYCLE_LEN``. Take the shortest ``CYCLE_LEN`` in force since the last
  fetch, because a shorter ``CYCLE_LEN`` shortens the interval from the next
  cycle on. A ``CYCLE_BASE_HI`` write, a ``TIME_HI`` load or a ``CYCLE_LEN``
  that was 0 can start a cycle sooner than ``CYCLE_LEN`` after the last one.
  That adds one pass of the list and no more, however many starts the time
  passed, so read the four ``SCHED_MISS`` counters just before you write
  ``CYCLE_LEN``, ``CYCLE_BASE_HI``, ``TIME_HI`` or the schedule. At any cycle length 65,534 x 80 ns less
  100 ppm, 5.24 ms, is safe, so the interval is never less than that (254 ms
  at a 1 ms cycle).

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Shortest time per count
     - Longest read interval
   * - 0x0020
     - ``RX_FRAMES[0]``
     - 6.72 us
     - 0.440 s
   * - 0x0021
     - ``RX_FRAMES[1]``
     - 6.72 us
     - 0.440 s
   * - 0x0022
     - ``RX_FRAMES[2]``
     - 6.72 us
     - 0.440 s
   * - 0x0023
     - ``RX_FRAMES[3]``
     - 6.72 us
     - 0.440 s
   * - 0x0024
     - ``TX_FRAMES[0]``
     - 1.60 us
     - 0.104 s
   * - 0x0025
     - ``TX_FRAMES[1]``
     - 1.60 us
     - 0.104 s
   * - 0x0026
     - ``TX_FRAMES[2]``
     - 1.60 us
     - 0.104 s
   * - 0x0027
     - ``TX_FRAMES[3]``
     - 1.60 us
     - 0.104 s
   * - 0x0028
     - ``RX_ERRORS[0]``
     - 1.60 us
     - 0.104 s
   * - 0x0029
     - ``RX_ERRORS[1]``
     - 1.60 us
     - 0.104 s
   * - 0x002A
     - ``RX_ERRORS[2]``
     - 1.60 us
     - 0.104 s
   * - 0x002B
     - ``RX_ERRORS[3]``
     - 1.60 us
     - 0.104 s
   * - 0x002C
     - ``DROPS[0]``
     - 1.057 us on average
     - 68.9 ms
   * - 0x002D
     - ``DROPS[1]``
     - 1.057 us on average
     - 68.9 ms
   * - 0x002E
     - ``DROPS[2]``
     - 1.057 us on average
     - 68.9 ms
   * - 0x002F
     - ``DROPS[3]``
     - 1.057 us on average
     - 68.9 ms
   * - 0x0030
     - ``SCHED_MISS[0]``
     - 80 ns, at most 256 per cycle
     - 254 x ``CYCLE_LEN``, at least 5.24 ms
   * - 0x0031
     - ``SCHED_MISS[1]``
     - 80 ns, at most 256 per cycle
     - 254 x ``CYCLE_LEN``, at least 5.24 ms
   * - 0x0032
     - ``SCHED_MISS[2]``
     - 80 ns, at most 256 per cycle
     - 254 x ``CYCLE_LEN``, at least 5.24 ms
   * - 0x0033
     - ``SCHED_MISS[3]``
     - 80 ns, at most 256 per cycle
     - 254 x ``CYCLE_LEN``, at least 5.24 ms

A read of 0xFFFF means at least 65,535 events since the previous fetch. The
counter may have stopped there and lost events, so from that read on the sum
is a lower bound.

Special cases
~~~~~~~~~~~~~

The outcomes below hold with ``READ_CLEAR`` at 1 unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a count in the fetch cycle
     - The read returns the value before the count, and the counter ends at 1
       from any value, 0xFFFF included, so the next read returns that count.
       A count in the cycle before the fetch cycle is in the value read, and
       one in the cycle after it is left for the next read.
   * - a read of 0xFFFF
     - The counter is cleared as from any other value, to 0, or to 1 with a
       count in the fetch cycle. With the bit at 0 it stays at 0xFFFF until it
       is written.
   * - a read cut short
     - If ``spi_cs_n`` rises before the 24th SCK rise, no request is made and
       nothing is cleared. From the 24th rise on, the request is kept through
       the transfer reset, so the fetch takes place and clears the counter,
       and the counts are delivered in part or not at all. They are lost to
       you, so you must not cut a counter read short while the bit is 1.
   * - a counter write
     - With the bit at 1 it is ignored, and a count in its cycle counts on as
       usual. With the bit at 0 any data clears the counter, as in release
       2.0. A write to any other register clears no counter.
   * - ``READ_CLEAR`` changed while counts and reads go on
     - The core takes one request at a time, so a ``CONTROL`` write never
       acts in the cycle of a counter read or write. Each read and write
       follows the setting of the last ``CONTROL`` write before it. A change
       leaves every counter's value as it is, and counting goes on. After a
       change from 0 to 1 the first read returns every count since the last
       clear or reset. After a change from 1 to 0 the counter holds the counts
       since its last read, and reads no longer clear it.
   * - a read in the first core cycle after the chip reset ends
     - Not possible. The SPI takes no transfer before the arm flag is set at
       the sixth edge (section Resets), and a fetch comes 23 SCK periods after
       the transfer's first rise and five edges after its 24th, so at 20 MHz
       the earliest fetch is at edge 6 + 115 + 5 = 126. The counters are then
       0 and ``READ_CLEAR`` is 0, so until you set the bit a read clears
       nothing.
   * - a read in the first core cycle after the SPI transfer reset ends
     - Not possible. The shift logic restarts at the ``spi_cs_n`` fall, and a
       read makes its request at the transfer's 24th rise.
   * - a read in the first core cycle after a port's reference clock restarts
     - The reference dividers and capture registers have no reset of their
       own. They restart when the chip reset ends, which is the case above.
   * - the chip reset in mid-read
     - Every counter, ``READ_CLEAR``, the finished SPI word and its request
       are cleared, whether or not the fetch took place. The transfer is
       ignored to its end and ``spi_miso`` stays 0. The counts since the last
       fetch are lost, as in release 2.0. You can tell the reset from a read
       of 0 because ``CONTROL`` then reads 0. BIST holds the same logic in
       reset and has the same outcome.
   * - a reset of a port's PHY in mid-read
     - The port's reference clock keeps running and only the PHY's frame ends
       early. The lane counts that frame in ``RX_ERRORS`` if its start
       delimiter had arrived, and the read meets the count as it meets any
       other. A frame cut in its preamble counts nothing.
   * - the SPI transfer reset in mid-read
     - ``spi_cs_n`` raised during a read is the read cut short above.
   * - a command byte other than 0x02 or 0x03
     - The command is decoded from all 8 bits at the 8th rise. Another byte
       makes no request, so nothing is fetched or cleared at either setting,
       and ``spi_miso`` stays 0 to the end of the transfer.
   * - more than 64 ``spi_sck`` rises under one ``spi_cs_n`` low
     - The bit count stops at 64, so rises after the 64th are ignored until
       ``spi_cs_n`` rises. No second command is taken and nothing more is
       fetched or cleared, and ``spi_miso`` is 0 after the 64th rise. Raise
       ``spi_cs_n`` after every word, because a second word sent under the
       same ``spi_cs_n`` low is lost.

Layout of the change
~~~~~~~~~~~~~~~~~~~~

Release 2.1 is synthesized and laid out from its RTL in release 2.0's
outline. ``READ_CLEAR`` is a register of the host registers, on a scan chain
like every other register, so capture patterns cover it and the counters'
clear strobe. The four chains hold 4,076 registers each.

Floorplan, budgets and power
----------------------------

The budgets, sizes and currents below are what the constraints and the layout
are held to. Every delay comes from the kit's Liberty tables at the two corners
that sign-off uses, and each row names the cell, the pin and the timing arc
(``cell_rise``, ``cell_fall``, ``setup_rising``, ``hold_rising``) that it was
read from. The slow corner takes the pads at 1.08 V, 3.0 V and 125 C and the
standard cells and SRAMs at 1.08 V and 125 C. The fast corner takes the pads
at 1.32 V, 3.6 V and -40 C, the standard cells at 1.32 V and -40 C, and the
SRAMs at 1.32 V and -55 C, which is the kit's only fast SRAM corner. Values
are interpolated in the tables without parasitics, and wire allowances and
clock tree figures are estimates, so every derived figure in this section is
an estimate until sign-off replaces it.

Two runs of the layout give measured figures, and each table says which one
it comes from. Run pl-03 is the placement of 56,245 cells, through detailed
placement, with timing at the slow corner and ideal clocks. Run rt-01 is the
routed trial of the back end (clock tree, hold repair, decap, routing and
extraction), timed at both corners. It starts from a placement made shortly
before pl-03 with the same core, die and macro places. Where
rt-01 measured a budget, its figure stands beside the derived one. Neither
run is a sign-off result. Where the sign-off of release 2.0, run so-08,
measured a budget, its figure is given as well, and only those figures are
sign-off results.

Budget conditions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition
     - Value
   * - Input edge at the RMII, SPI and clock pins
     - 0.12 ns to 1.2 ns (10% to 90%)
   * - ``clk`` duty cycle
     - 45% to 55%
   * - Board load on every output
     - 10 pF
   * - Load on an input pad's ``p2c``
     - 0.024 pF, the first column of the pad tables
   * - Edge at an output pad's ``c2p``
     - 0.2 ns
   * - Registers
     - sg13g2_dfrbp_1, clock edge 0.2 ns, data edge 0.15 ns, 0.02 pF on Q,
       or the pad pin and 5 fF for a register that drives a pad
   * - On-chip variation
     - late paths x 1.05 and early paths x 0.95; PHY and board figures are not
       derated
   * - Clock uncertainty
     - 0.3 ns for setup, 0.05 ns for hold
   * - Reference delay in ``rmii_clock``
     - two sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd2_1 in series,
       1.61 ns (slow) and 0.69 ns (fast)
   * - Capture delay in ``rmii_clock``
     - the same three cells again, between the reference delay and the
       receive clock mux
   * - Tester inputs in ``shift``
     - change 10% to 15% of the period after the ``clk`` edge at the pins
       (4 ns to 6 ns at 40 ns), outputs strobed 20% of the period before the
       next edge

The input pads are strongly asymmetric. sg13g2_IOPadIn passes a rising edge in
0.13 ns at the slow corner but a falling edge in 0.68 ns (0.12 ns input edge)
to 1.18 ns (1.2 ns input edge). Every budget therefore takes ``cell_fall`` for
late data and ``cell_rise`` for early data, and the falling edge of ``clk``
reaches the core 0.55 ns to 1.05 ns later than the rising edge would.

RMII receive
~~~~~~~~~~~~

The PHY launches receive data on the rising edge of the reference at its pin.
Each reference leaves on sg13g2_IOPadOut30mA, whose delay tables reach 30 pF,
because the bidirectional pad's tables end at 10 pF and its own pin puts the
net at 10.39 pF. The capture registers are clocked from the core side of the
reference (``pN_rx_clk``): the reference delay's output feeds the pad and a
second delay of the same three cells, then the receive clock mux and a
buffer. The output pad's delay, 4.18 ns (slow) to 1.84 ns (fast) into 10 pF,
is therefore in the data path only, and the capture delay moves the capture
edge later by about the same amount at each corner as the pad's spread would
ask at the slow one. Without it the setup margin at the slow corner would be
1.03 ns and the hold margin at the fast one 3.42 ns; with it they are
2.56 ns and 2.70 ns. The capture registers stand beside the receive pads and
the capture branch beside the reference pad. Both tables start at the
reference delay's output, which is common to the pad and the capture branch.

.. table:: RMII receive, setup at the capture register (ns, slack)

   ==========================================  ====================================================================  ========  ========
   Item                                        Cell, pin and arc                                                     Slow      Fast
   ==========================================  ====================================================================  ========  ========
   next reference edge                         reference period                                                      20.00     20.00
   capture delay, early                        2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise   1.53      0.65
   receive clock select, early                 sg13g2_mux2_2 X from A0, cell_rise                                    0.27      0.13
   reference pad out, late                     sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                    -4.39     -1.93
   PHY clock-to-out and board                  input delay, maximum                                                  -13.00    -13.00
   data pad, late                              sg13g2_IOPadIn p2c from pad, cell_fall, 1.2 ns edge                   -1.24     -0.90
   pad to register wire (estimate)                                                                                   -0.10     -0.05
   setup                                       sg13g2_dfrbp_1 D to CLK, setup_rising                                 -0.21     -0.09
   uncertainty                                                                                                       -0.30     -0.30
   **slack**                                   at least 0                                                            **2.56**  **4.51**
   ==========================================  ====================================================================  ========  ========

.. table:: RMII receive, hold at the capture register (ns, slack)

   =========================================  ====================================================================  ========  ========
   Item                                       Cell, pin and arc                                                     Slow      Fast
   =========================================  ====================================================================  ========  ========
   PHY clock-to-out and board                 input delay, minimum                                                  2.00      2.00
   reference pad out, early                   sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                    3.97      1.75
   data pad, early                            sg13g2_IOPadIn p2c from pad, cell_rise, 0.12 ns edge                  0.12      0.05
   capture delay, late                        2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise   -1.69     -0.72
   receive clock select, late                 sg13g2_mux2_2 X from A0, cell_rise                                    -0.30     -0.15
   capture buffer and wire (estimate)                                                                               -0.40     -0.20
   hold                                       sg13g2_dfrbp_1 D to CLK, hold_rising                                  0.05      0.02
   uncertainty                                                                                                      -0.05     -0.05
   **slack**                                  at least 0                                                            **3.70**  **2.70**
   =========================================  ====================================================================  ========  ========

The margins hold for any board delay between the input delay's limits
(2 ns and 13 ns), since setup and hold move in opposite directions with it.
What the capture no longer tracks is the reference pad itself: its delay, its
on-chip variation and its load are now in the data path. Each picofarad of
board load on the reference above 10 pF costs about 0.11 ns of setup at the
slow corner, and a slow PHY edge at the receive pins costs setup through the
input pad's falling delay (about 0.55 ns per ns of edge at the slow corner).

The capture registers hand each dibit to ``core_clk`` registers that load at
the core edge 20 ns after the divider's rising edge (the next edge at which
``rmii_phase`` is 1), which is a multicycle path of 2 with a testbench
assertion. The table gives the tighter relation, the core edge 10 ns after the
divider edge, so it also covers a hand-over that loads one cycle earlier. The
core tree is common to the divider and the hand-over register up to the port,
so only its skew enters. The hold check of the hand-over stays at the core
edge that launched the capture, where the capture clock arrives about 4.5 ns
(slow) and 2.0 ns (fast) after the core edge.

.. table:: RMII receive, hand-over to core_clk, setup (ns, slack)

   =============================================  ===================================================================  ========  ========
   Item                                           Cell, pin and arc                                                    Slow      Fast
   =============================================  ===================================================================  ========  ========
   core edge after the divider edge               core_clk period                                                      10.00     10.00
   divider register, late                         sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.44     -0.21
   reference delay, late                          2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.69     -0.72
   capture delay, late                            2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.69     -0.72
   receive clock select, late                     sg13g2_mux2_2 X from A0, cell_rise                                   -0.30     -0.15
   capture buffer and wire (estimate)                                                                                  -0.40     -0.20
   capture register, late                         sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.48     -0.22
   wires (estimate)                                                                                                    -0.15     -0.10
   setup                                          sg13g2_dfrbp_1 D to CLK, setup_rising                                -0.21     -0.09
   core tree skew, divider to hand-over register                                                                       -0.15     -0.15
   uncertainty                                                                                                         -0.30     -0.30
   **slack**                                      at least 0                                                           **4.19**  **7.14**
   =============================================  ===================================================================  ========  ========

Reset of the capture registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The functional reset's release reaches each port's four capture registers as
an asynchronous release, timed as recovery and removal against the capture
clock. That clock is taken on the core side of the reference pad, behind the
second delay, so it arrives there about 3.5 ns after ``core_clk`` at the slow
corner, and removal asks the reset's release to arrive later still. These
registers hang
on the shared reset tree of 15,268 loads, and their path runs through up to
33 cells and 7 ns. Three causes string it out:

- The tree's upper levels span hundreds of microns, and repair for slew puts
  buffers along those wires and sizes the tree's buffers down.
- Hold repair in the stages before the reference stage times the removal
  check without the reference's latency, which only that stage sets, reads a
  miss of about 4 ns there, and pads it with delay cells.
- The reference stage then finds removal met by 1 to 1.5 ns at the slow
  corner, so the padding is more than removal calls for.

The reference stage times the removal check at the references' latency. For
each port it takes the worst removal slack at the capture registers at the
slow corner and adds sg13g2_dlygate4sd3_1 delay cells, 0.72 ns each, in front
of them for what that slack lacks of a 0.35 ns margin. In run so-08 it
measured +1.301, +1.425, +0.319 and +1.224 ns for ports 0 to 3 and added one
cell, on port 2. Release 1.x added eight on every port. Sign-off in so-08
gives the capture registers' removal slack as +1.158 ns (slow), +0.642 ns
(typical) and +0.345 ns (fast), at port 3, and their recovery slack as
+5.700 ns at the slow corner. A planned reset distribution for these
registers was built for the square-die candidate and is described as a
finding in section "Findings of the square-die candidate".

RMII transmit
~~~~~~~~~~~~~

The PHY samples transmit data on the rising edge of the reference and needs
it to change only between 2 ns and 7 ns after that edge at its pin (output
delay -2 ns and 13 ns). The transmit registers load on the falling core edge
that follows the divider's rising edge, nominally 5 ns later. The kit has no
falling-edge register, so each one is an sg13g2_dfrbp_1 behind an
sg13g2_inv_4 clock inverter. The falling ``clk`` edge is late by the pad's
fall-to-rise difference and by the duty cycle, which would leave the latest
change at 7.48 ns (slow) and 6.83 ns (fast) with no reference delay. The
reference is therefore delayed ahead of its pad by three delay cells, two
sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd2_1.

.. table:: RMII transmit, latest data change after the reference edge at the pins (ns)

   =============================================  ===================================================================  ========  ========
   Item                                           Cell, pin and arc                                                    Slow      Fast
   =============================================  ===================================================================  ========  ========
   falling core edge after the rising edge        55% clk duty cycle                                                   5.50      5.50
   clk pad, falling edge                          sg13g2_IOPadIn p2c from pad, cell_fall, 1.2 ns edge                  1.24      0.90
   clk pad, rising edge                           sg13g2_IOPadIn p2c from pad, cell_rise, 1.2 ns edge                  -0.12     -0.05
   clock inverter                                 sg13g2_inv_4 Y from A, cell_rise                                     0.09      0.04
   launch register                                sg13g2_dfrbp_1 Q from CLK, cell_rise                                 0.58      0.26
   wire to the pad (estimate)                                                                                          0.05      0.05
   output pad                                     sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   4.39      1.93
   divider register                               sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.40     -0.19
   reference delay                                2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.53     -0.65
   reference pad                                  sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   -3.97     -1.75
   tree skew and rise-fall difference (estimate)                                                                       0.15      0.15
   **latest change**                              at most 6.70 (7 less uncertainty)                                    **5.98**  **6.19**
   =============================================  ===================================================================  ========  ========

.. table:: RMII transmit, earliest data change after the reference edge at the pins (ns)

   =============================================  ===================================================================  ========  ========
   Item                                           Cell, pin and arc                                                    Slow      Fast
   =============================================  ===================================================================  ========  ========
   falling core edge after the rising edge        45% clk duty cycle                                                   4.50      4.50
   clk pad, falling edge                          sg13g2_IOPadIn p2c from pad, cell_fall, 0.12 ns edge                 0.64      0.28
   clk pad, rising edge                           sg13g2_IOPadIn p2c from pad, cell_rise, 0.12 ns edge                 -0.13     -0.05
   clock inverter                                 sg13g2_inv_4 Y from A, cell_rise                                     0.08      0.04
   launch register                                sg13g2_dfrbp_1 Q from CLK, cell_fall                                 0.48      0.22
   wire to the pad (estimate)                                                                                          0.03      0.03
   output pad                                     sg13g2_IOPadOut30mA pad from c2p, cell_fall, 10 pF                   3.72      1.38
   divider register                               sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.44     -0.21
   reference delay                                2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.69     -0.72
   reference pad                                  sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   -4.39     -1.93
   tree skew and rise-fall difference (estimate)                                                                       -0.15     -0.15
   **earliest change**                            at least 2.05 (2 plus uncertainty)                                   **2.65**  **3.40**
   =============================================  ===================================================================  ========  ========

The worst margin is 0.52 ns, for setup at the fast corner, because the delay
cells speed up more than the falling input edge of the ``clk`` pad does. The
third cell balances it against the hold margin at the slow corner (0.56 ns).
Two sg13g2_dlygate4sd3_1 alone leave 0.40 ns, and one sg13g2_dlygate4sd3_1
with one sg13g2_dlygate4sd1_1 (0.94 ns at the slow corner) leaves only
0.12 ns. Reference and data leave through the same pad cell
(sg13g2_IOPadOut30mA) into the same load, so the two pad delays track, and
only on-chip variation separates them. Paths from rising-edge registers into the transmit registers have
half a cycle, at least 4.5 ns at 45% duty cycle.

The window holds only while each transmit register drives its pad directly,
with at most 0.05 pF of wire besides the pad pin, which costs up to 0.37 ns
(slow) and 0.14 ns (fast). A first trial placement had ``p1_tx_en`` driving
0.2 pF, which adds 1.56 ns (slow) and 0.58 ns (fast) and breaks the window at
both corners. The layout therefore moves every cell in an output pad's fan-in,
up to and including the first register, to the core edge in front of the pad.
That takes the transmit registers and the dividers with their delay cells
there, 68 cells in pl-03.

The routed trial rt-01 puts one sg13g2_dlygate4sd1_1 between each transmit
register and its pad, because without it the hold margin at the slow corner
was -0.11 ns. The routed check takes the duty cycle as uncertainty (0.8 ns for
setup and 0.55 ns for hold) rather than as moved edges, and its figures are
from extracted wires.

.. list-table:: RMII transmit window, margin to the PHY's 2 ns to 7 ns (ns)
   :header-rows: 1

   * - Margin
     - Derived, slow / fast
     - Measured in rt-01, slow / fast
     - Sign-off of release 2.0 (so-08), slow / fast
   * - Setup, latest change
     - 0.75 / 0.52
     - 0.58 / 0.55
     - 0.700 / 0.592
   * - Hold, earliest change
     - 0.56 / 1.33
     - 0.19 / 1.22
     - 0.482 / 1.341

Cycle-sync outputs
~~~~~~~~~~~~~~~~~~

A board device that samples ``sync_cycle`` and ``sync_red`` with a reference
(``pN_ref_clk``) needs 8 ns before its next rising edge, so the outputs must
change between 0 ns and 12 ns after the reference's rising edge at the pins.
Launched by rising-edge core registers, they would change 0.21 ns to 2.35 ns
before that edge at the slow corner (1.27 ns before to 0.34 ns after at the
fast corner), because the reference passes its delay cells and a pad of its
own. A device could then take a change in either of two reference periods.
The outputs are therefore launched like transmit data, by falling-edge
registers in the same phase, and timed against ``p0_ref_clk`` at its output
port.

.. table:: Cycle-sync outputs, latest change after the reference edge at the pins (ns)

   =============================================  ===================================================================  ========  ========
   Item                                           Cell, pin and arc                                                    Slow      Fast
   =============================================  ===================================================================  ========  ========
   falling core edge after the rising edge        55% clk duty cycle                                                   5.50      5.50
   clk pad, falling edge                          sg13g2_IOPadIn p2c from pad, cell_fall, 1.2 ns edge                  1.24      0.90
   clk pad, rising edge                           sg13g2_IOPadIn p2c from pad, cell_rise, 1.2 ns edge                  -0.12     -0.05
   clock inverter                                 sg13g2_inv_4 Y from A, cell_rise                                     0.09      0.04
   launch register                                sg13g2_dfrbp_1 Q from CLK, cell_rise                                 0.58      0.26
   wire to the pad (estimate)                                                                                          0.50      0.50
   output pad                                     sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   4.39      1.93
   divider register                               sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.40     -0.19
   reference delay                                2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.53     -0.65
   reference pad                                  sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   -3.97     -1.75
   tree skew and rise-fall difference (estimate)                                                                       0.25      0.25
   **latest change**                              at most 11.70 (20 - 8 less uncertainty)                              **6.53**  **6.74**
   =============================================  ===================================================================  ========  ========

.. table:: Cycle-sync outputs, earliest change after the reference edge at the pins (ns)

   =============================================  ===================================================================  ========  ========
   Item                                           Cell, pin and arc                                                    Slow      Fast
   =============================================  ===================================================================  ========  ========
   falling core edge after the rising edge        45% clk duty cycle                                                   4.50      4.50
   clk pad, falling edge                          sg13g2_IOPadIn p2c from pad, cell_fall, 0.12 ns edge                 0.64      0.28
   clk pad, rising edge                           sg13g2_IOPadIn p2c from pad, cell_rise, 0.12 ns edge                 -0.13     -0.05
   clock inverter                                 sg13g2_inv_4 Y from A, cell_rise                                     0.08      0.04
   launch register                                sg13g2_dfrbp_1 Q from CLK, cell_fall                                 0.48      0.22
   wire to the pad (estimate)                                                                                          0.25      0.25
   output pad                                     sg13g2_IOPadOut30mA pad from c2p, cell_fall, 10 pF                   3.72      1.38
   divider register                               sg13g2_dfrbp_1 Q from CLK, cell_rise                                 -0.44     -0.21
   reference delay                                2 x sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, X from A, cell_rise  -1.69     -0.72
   reference pad                                  sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF                   -4.39     -1.93
   tree skew and rise-fall difference (estimate)                                                                       -0.25     -0.25
   **earliest change**                            at least 0.05                                                        **2.77**  **3.52**
   =============================================  ===================================================================  ========  ========

SPI
~~~

The host takes 45% of the SCK period. At 20 MHz it changes ``spi_mosi`` and
``spi_cs_n`` at most 22.5 ns after the SCK fall, so both are valid 2.5 ns
before the rise that samples them, and it needs ``spi_miso`` at its pin
22.5 ns before its own sampling rise.

.. table:: SPI, MOSI setup at the shift register (ns, slack)

   ==========================================  ================================================================================================================  ========  ========
   Item                                        Cell, pin and arc                                                                                                 Slow      Fast
   ==========================================  ================================================================================================================  ========  ========
   MOSI valid before the SCK rise at the pins  45% of 50 ns after the SCK fall                                                                                   2.50      2.50
   SCK pad, select and tree, early             sg13g2_IOPadIn p2c from pad, cell_rise; sg13g2_mux2_2 X from A0, cell_rise; 2 x sg13g2_buf_8 X from A, cell_rise  0.85      0.42
   MOSI pad, late                              sg13g2_IOPadIn p2c from pad, cell_fall, 1.2 ns edge                                                               -1.24     -0.90
   wire (estimate)                                                                                                                                               -0.10     -0.05
   setup                                       sg13g2_dfrbp_1 D to CLK, setup_rising                                                                             -0.21     -0.09
   uncertainty                                                                                                                                                   -0.30     -0.30
   **slack**                                   at least 0                                                                                                        **1.51**  **1.58**
   ==========================================  ================================================================================================================  ========  ========

``spi_miso`` is launched on the SCK rise for the next bit, which gives it a
whole period. Half a period would leave 2.5 ns, less than the output pad
alone (3.9 ns to 4.2 ns into 10 pF at the slow corner). The earliest change
is 2.40 ns after the SCK rise at the pins (fast corner), which is the longest
hold time that the host may have.

.. table:: SPI, MISO at the host (ns after the SCK rise at the pins)

   =================================  ==================================================  ========  ========
   Item                               Cell, pin and arc                                   Slow      Fast
   =================================  ==================================================  ========  ========
   SCK pad, select and tree           as above                                            0.94      0.46
   shift register                     sg13g2_dfrbp_1 Q from CLK, cell_rise                0.48      0.22
   output select                      sg13g2_mux2_2 X from A0, cell_fall                  0.34      0.17
   wire to the north pads (estimate)                                                      0.50      0.25
   output pad                         sg13g2_IOPadOut30mA pad from c2p, cell_rise, 10 pF  4.35      1.96
   **latest change**                  at most 27.2 (50 - 22.5 less uncertainty)           **6.62**  **3.07**
   =================================  ==================================================  ========  ========

The release of the shift logic at the ``spi_cs_n`` fall is timed as recovery
against the first SCK rise. With the 25 ns lead of the host interface the
recovery slack is 23.4 ns (slow). The sign-off model, which lets ``spi_cs_n``
arrive as late as ``spi_mosi``, leaves 0.88 ns.

A read has a dummy byte between its address and its data. The request leaves
the SPI logic at the rise that samples the last address bit, and the first
data bit leaves at the rise that samples the last dummy bit, 8 SCK periods
(40 core cycles at 20 MHz) later.

.. list-table:: SPI read fetch within the dummy byte (core cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - Request toggle through the two-register synchronizer
     - 3
   * - Decode and memory window request
     - 1
   * - Wait for the host slot of a frame bank, at most
     - 16
   * - SRAM read, registered at the macro
     - 2
   * - Half select into the read data register
     - 1
   * - Read data stable before the SCK rise
     - 1
   * - **Total, against 40 available**
     - **24**

Of the 40 cycles, 36 remain after the synchronizer and the final register.
The memory window must acknowledge a read within 30 core cycles of its
request, which keeps 6 cycles in hand.

SRAM read path
~~~~~~~~~~~~~~

Read data is registered at the macro pins and used one cycle later, so the
clock-to-output of the macro, one short wire and the register's setup share
the 10 ns period. The macro inputs need more hold than a register's earliest
clock-to-output (0.41 ns at the slow corner with variation), so hold repair
adds delay on every address, data, mask and control input. The macro clock is
not advanced to help hold, because the 1024x64 read path needs its margin.
The figures below are read from the kit's SRAM Liberty models and are
estimates.

.. list-table:: SRAM timing (ns, estimate)
   :header-rows: 1

   * - Macro
     - Clock-to-output, slow / fast
     - Read setup slack, slow / fast
     - Largest input hold, slow / fast
     - Delay to add on inputs, slow / fast
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.35 / 2.72
     - 1.62 / 6.61
     - 0.98 / 0.38
     - 0.69 / 0.31
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.48 / 2.40
     - 2.54 / 6.95
     - 0.98 / 0.38
     - 0.69 / 0.31
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.20 / 1.92
     - 3.88 / 7.44
     - 0.89 / 0.38
     - 0.60 / 0.31

Clock-to-output is ``A_DOUT`` from ``A_CLK`` (``rising_edge``, larger of
``cell_rise`` and ``cell_fall``, 0.005 pF), and the slack takes it late by 5%,
with 0.05 ns of wire, sg13g2_dfrbp_1 setup, 0.1 ns of skew between the macro
clock pin and the register and 0.3 ns of uncertainty. The input hold is the
largest ``hold_rising`` of ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
``A_WEN`` and ``A_REN``, at 0.2 ns clock and 0.15 ns data edges. It is set by
``A_DIN`` and ``A_BM`` at the slow corner and by ``A_ADDR`` at the fast
corner. The largest setup of these inputs is 0.40 ns (``A_MEN``, slow), so
logic in front of a macro has about 8 ns once the hold delay is in.

.. list-table:: SRAM paths in the layout (ns)
   :header-rows: 1

   * - Check
     - Derived
     - Measured
     - Run
   * - Read setup slack, slow
     - 1.62 (1024x64)
     - 1.60 (``u_fbank0`` to ``dout[8]``), ideal clocks
     - pl-03
   * - Input hold slack before repair, ideal clocks
     - -0.69 slow, -0.31 fast
     - -0.71 at ``u_sched0`` and ``u_sched1`` ``A_BM``
     - pl-03
   * - Input hold slack after the clock tree, before repair
     -
     - -0.84 at ``u_sched1`` ``A_BM[9]``
     - rt-01
   * - Worst hold slack of the whole design after repair, routed and
       extracted
     - at least 0
     - +0.097 slow, +0.045 fast (at ``u_fbank1`` ``A_DIN``), with 1,591 hold
       buffers
     - rt-01

Core clock insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is measured from the ``clk`` pin to every register and SRAM
clock pin, for the rising edge at the slow corner, and must be at most 3.5 ns.
The ``clk`` pad sits in the middle of the south edge, about 1.2 mm from the
centre of the core.

.. table:: Core clock insertion delay from the clk pin (ns)

   ==================================================  =============================================  ========  ========
   Item                                                Cell, pin and arc                              Slow      Fast
   ==================================================  =============================================  ========  ========
   clk pad, rising edge                                sg13g2_IOPadIn p2c from pad, cell_rise         0.14      0.05
   root buffers and wire to the die centre (estimate)  2 x sg13g2_buf_16 X from A, cell_rise, 0.3 pF  0.83      0.58
   distribution, 4 levels                              sg13g2_buf_8 X from A, cell_rise, 0.15 pF      1.02      0.52
   clock gate                                          sg13g2_slgcp_1 GCLK from CLK, cell_rise        0.32      0.15
   leaf buffer                                         sg13g2_buf_8 X from A, cell_rise               0.25      0.13
   **insertion delay**                                 at most 3.5                                    **2.56**  **1.43**
   ==================================================  =============================================  ========  ========

The routed trial measures the tree at the slow corner with extracted wires.
The falling-edge registers are later than the rising-edge ones because the
``clk`` pad passes a falling edge 1.1 ns more slowly. The 3.5 ns limit applies
to the rising edge.

.. list-table:: Core clock insertion delay, derived and measured (ns, slow)
   :header-rows: 1

   * - Clock pins
     - Derived
     - Measured in rt-01
   * - Rising-edge registers
     - 2.56
     - 2.0 to 2.4 (99% of them below 2.37)
   * - SRAM clock pins
     - 2.56
     - 2.11 to 2.27
   * - Falling-edge transmit registers
     -
     - 3.18

The tree of rt-01 has 3,900 clock buffers.

Final budget figures
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface or path
     - Derived (estimate)
     - Measured, with its run
   * - RMII receive capture
     - setup slack 5.55 ns, hold slack 1.64 ns (slow)
     - setup slack +2.709 ns (slow), hold slack +2.869 ns (fast), so-08
   * - RMII hand-over to ``core_clk``
     - setup slack 1.72 ns at the 10 ns relation (slow), hold 2.85 ns (fast)
     - setup slack +12.600 ns at the 20 ns relation (slow), hold +1.887 ns
       (fast), so-08
   * - RMII transmit change after the reference edge
     - 2.61 ns to 6.18 ns, within 2.05 ns to 6.70 ns
     - 2.48 ns to 6.41 ns over the three corners: margins +0.700 ns setup
       and +0.482 ns hold (slow), +0.592 ns and +1.341 ns (fast), so-08
   * - Cycle-sync change after the reference edge
     - 2.73 ns to 6.73 ns, within 0.05 ns to 11.70 ns, falling-edge launch
     - 2.25 ns to 6.38 ns, within 0 ns to 12 ns, so-08
   * - SPI MOSI and ``spi_cs_n``
     - valid 2.5 ns before the SCK rise at the pins, setup slack 1.51 ns
     - setup slack +1.589 ns (typical; +1.647 slow, +1.597 fast), so-08
   * - SPI MISO
     - changes 2.40 ns to 6.62 ns after the SCK rise at the pins
     - hold slack +2.061 ns (fast), setup slack +20.750 ns (slow), so-08
   * - SPI read fetch
     - acknowledged within 30 core cycles of the request (36 available)
     - reads of every memory window at every slot phase pass, testbench
       ``spi`` run
   * - SRAM read (1024x64)
     - setup slack 1.62 ns (slow)
     - +1.787 ns at ``u_sched0`` (slow), so-08
   * - SRAM input hold
     - about 0.7 ns (slow) and 0.3 ns (fast) of added delay
     - worst hold slack at an SRAM pin +0.287 ns (slow) and +0.062 ns
       (fast, at ``u_fbank2`` ``A_DIN[3]``), so-08
   * - Core clock insertion delay
     - 2.56 ns, at most 3.5 ns
     - 2.0 ns to 2.4 ns at the rising-edge registers, 3.18 ns at the
       falling-edge transmit registers, rt-01

Die and core size
~~~~~~~~~~~~~~~~~

The core is square, with a side of the square root of standard-cell and SRAM
area over 0.53, rounded up to a multiple of 30.24 um so that rows (3.78 um)
and sites (0.48 um) end on the core edge. The figures below are those of
pl-03, which places a netlist of 56,245 cells with 15,383 registers, clock
gating on and ``QUEUES`` = 2. The design was planned at 32,000 cells, and the
core follows the synthesized area instead.

.. list-table:: Core area (pl-03)
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um
     - 4
     - 1,055,785
   * - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - 2
     - 300,205
   * - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um
     - 2
     - 98,977
   * - Standard cells (56,245 cells less 76 pads and 8 SRAMs, average 21.0 um2)
     - 56,161
     - 1,181,423
   * - Standard cells and SRAMs over 0.53
     -
     - 4,974,319, a side of 2,230.3 um
   * - **Core, 74 x 30.24 um square**
     -
     - **2,237.76 x 2,237.76 um, 52.6% used**

Scan replacement, buffer trees, timing repair and the spare cells raise the
placed utilization to 59.6% in pl-03. The pad ring adds 362.88 um
(12 x 30.24 um) on each side: 70 um of seal ring, the 70 um bond pads, the
180 um pad cells and 42.88 um for the core ring and its straps to the pads.
The die is therefore 2,963.52 um square.

The synthesis at RTL freeze, syn-03, has 59,430 cells and 16,015 registers
at ``QUEUES`` = 2, with 1,236,943 um2 of standard cells. By the same rule it
needs a side of 2,253.7 um, so its core is 75 x 30.24 = 2,268.00 um, 52.3%
used at the start, and its die 2,993.76 um square (8,962,599 um2). That
outline is fixed at RTL freeze, and runs rt-01 and so-01 use it; the floorplan
stops on a netlist that would need more. The pad ring, macro and region
figures below are pl-03's, on the 2,237.76 um core: on the fixed core each
macro column and channel keeps its rule (160 um strips, 60 um edge channels,
150 um north and south channels), and the centre band and centre channel grow
by the 30.24 um difference.

Release 2.0: an outline at 85% of the die
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 was to carry release 1.1's function on a die of at most
7,618,000 um2, 85% of release 1.0's 8,962,599 um2. The release synthesis has
59,569 cells, 1,237,626 um2 of standard cells and 1,454,966 um2 of SRAM,
2,692,592 um2 in all, and the outline follows from four bounds:

- The pad-limited side. West and east hold 22 pads of 80 um, 1,760 um, so a
  side of the die needs at least 1,760 + 2 x 320 = 2,400 um.
- The macro columns. Two columns of 784.48 um SRAMs, each with its 160 um
  strip, and a centre channel of 349 um (pl-03's, on the smallest core
  tried) need a core of at least 2,237.76 um across. Release
  1.0's 2,268.00 um is kept, with its centre channel of 379 um.
- The macro stack. Bank, channel, schedule SRAM, centre band, descriptor SRAM,
  channel and bank, with the 60 um edge channels, take 1,103.04 um of SRAM and
  edge channels plus the north and south channels and the band.
- The die goal. With 2 x 362.88 um of pad ring, a core of 2,268.00 um across
  can be at most 7,618,000 / 2,993.76 - 725.76 = 1,818.8 um high, so
  1,814.40 um (60 x 30.24 um). The die is then 2,993.76 x 2,540.16 um,
  7,604,629 um2, and the starting utilization 65.4%.

At 1,814.40 um the centre band between the schedule and descriptor SRAMs is
381 um high instead of 865 um. Release 1.0's route history bears on it: the
first global route of the square core (gr-01) overflowed 198 tracks in the
centre channel beside the SRAMs until the channel lost its rows there and the
inner macro corners were thinned, and the last track (gr-02) went only once
the grid's via stacks were narrowed. Release 1.0 thus routed with no overflow
but with little room, at 52.3% starting and 59% placed utilization; its free
row area then took 62% to 64% decap, 100 spare groups and fill.

The SRAMs block Metal2 to Metal4, so every horizontal wire between the centre
and a macro column crosses the column's inner edge in the channels and the
band on Metal3 and Metal5, or over the SRAMs on Metal5 alone. The macros fill
983 um of each column's height whatever the outline, so the free height at
that edge falls from 1,285 um to 831 um, and the horizontal capacity across it
from about 5,900 to about 4,400 tracks, for the same netlist and the same
demand. Run gr-03 built the outline and found it so: 155 gcell edges over the
adjusted capacity with release 1.0's channels, 16 and then 22 with a north
channel of 180 um, at the mouths of the rowless centre channel and in the
band west of ``u_sched1``. Detailed routing of that layout ended with no
violation in 12 s, but the global route's overflow is the gate that the
layout must pass before it, and no trial passed it: channel heights, the
descriptor SRAMs' place, rows in the centre channel, density zones at the
channel crossings, padding of the read crossbar's gates, annealing,
routability-driven placement on the same capacity cuts, and spreading around
each edge over all moved the crowd and left 7 to 240 edges over. Taller cores
at the same width (86.9%, 91.9%, 94.9% and 97.0% of release 1.0's die) still
left 2 to 23 edges over; only release 1.0's square core routed with none.

Release 2.0 therefore keeps release 1.0's outline, core 2,268.00 um and die
2,993.76 um square, 8,962,599 um2, and the die goal stands in the pending
list with its best figure, 7,604,629 um2 laid out with 16 edges over the
adjusted capacity. A smaller die needs a floorplan in which the column edges
are not the only way across, such as SRAMs split over more, shorter columns,
which is a change of the plan's macro rules rather than of the outline.

A square die under the goal was laid out after release 2.0 as a candidate
for a later release and was not released either. Its outline and results are
in section "Findings of the square-die candidate".

Pad ring
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order
     - Pads
   * - West, south to north
     - VSS, port 1, VDD, IOVDD, IOVSS, VSS, port 0, VDD
     - 22
   * - East, south to north
     - VSS, port 3, VDD, IOVDD, IOVSS, VSS, port 2, VDD
     - 22
   * - North, west to east
     - IOVDD, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       VDD, VSS, ``sync_cycle``, ``sync_red``, ``ts_latch[1:0]``, IOVSS
     - 13
   * - South, west to east
     - IOVDD, ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``clk``, VDD, VSS,
       ``rst_n``, ``bist_en``, ``bist_done``, ``bist_fail``, ``scan_out[3:0]``,
       IOVSS
     - 19

Each port's eight pads run ``rx_er``, ``crs_dv``, ``rxd[1]``, ``rxd[0]``,
``ref_clk``, ``txd[0]``, ``txd[1]``, ``tx_en`` from south to north, so the
reference sits in the middle of its group. The 76 pads are 80 um wide and are
spread evenly with pad fillers in every gap. In pl-03 each pad row is
2,963.52 - 2 x (140 + 180) = 2,323.52 um long. West and east hold the most,
22 pads or 1,760 um, which leaves at least 24 um between neighbours (40 um on
the south side and 91 um on the north side). The longest side needs a die of
at least 2,400 um. On release 1.0's fixed die of 2,993.76 um, which release
2.0 keeps, each pad row is 2,353.76 um long.

The ring's depth from the die edge is the sum of its parts, each from the
kit, the assembly or the power budget:

.. list-table:: Pad ring depth
   :header-rows: 1

   * - Part
     - Depth (um)
     - Source
   * - Seal ring and its margin
     - 70
     - The kit's seal ring cell draws its ring 25.0 to 36.4 um from the die
       edge, and its deck keeps active area 4.9 um from it (Seal.b). The
       bond pads start at 70 um, which leaves their openings 33.6 um inside
       the seal ring for the saw and the bond tool. No kit rule checked here
       sets that distance, so it is kept from release 1.0.
   * - Bond pad
     - 70
     - The kit's 70 x 70 um bond pad, outside each pad cell
   * - Pad cell
     - 180
     - Height of the kit's I/O cells
   * - Core ring
     - 26.5
     - Two rings of 10 um on TopMetal1 and TopMetal2, 2 um apart and 4.5 um
       from the core, as release 1.0's IR and EM budget drew them (section
       "Power, IR drop and electromigration estimate")
   * - Rounding to the 30.24 um grid
     - 16.38
     - Holds the straps from the supply pads to the rings, which start
       inside the pad cells
   * - **Total**
     - **362.88**
     - 12 x 30.24 um, so that the core's origin and its size both lie on
       the site and row grid

The seal ring, bond pad and pad cell take 320 um that no layout choice can
return. The core ring is the one part that is wider than a rule needs, and
section "Findings of the square-die candidate" gives what narrower rings
would allow and what they did in a trial.

Macro placement
~~~~~~~~~~~~~~~

Coordinates are the lower-left corner of each macro in die coordinates, in
pl-03, where the core starts at 362.88 um in both directions. Macros are
placed at R0 or MX only, because their supply pins run vertically on Metal4.
Every macro has its pins on one long edge, which faces a channel of logic.
Each macro keeps a 10 um halo, and 20 um along its pin edge. The centre
channel has no rows beside the schedule and descriptor SRAMs, and three
85 um squares outside each inner macro corner are held to 20% cell density
(75 um and 30% up to release 2.0, runs gr-05). The inner 200 um of each
north channel, through whose ends every bus of a north frame bank leaves, is
held to 30% (run gr-07). Global placement aims at a density of 0.48 and pads
the cells of the cycle timer and the host registers, whose buses reach every
port, by three sites on each side (two in release 2.2, runs gr-06 and
gr-07). Without the rows' and corners' measures the global route ran 198 tracks over the adjusted capacity, 152
of them on Metal2 in the centre channel, where the grid's via stacks take half
the vertical tracks of a gcell (run gr-01). The stacks from the rails to the
TopMetal1 straps are held to three cuts across, which returns about half of
those tracks. With stacks as wide as the strap, one track stayed over at the
south-west corner of ``u_sched0`` (run gr-02).

.. list-table:: Macro places (pl-03)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_fbank0``
     - 522.72, 2204.18
     - R0
     - south, into the north channel
   * - ``u_fbank2``
     - 1656.00, 2204.18
     - R0
     - south, into the north channel
   * - ``u_sched0``
     - 522.72, 1862.84
     - R0
     - south, into the centre band
   * - ``u_sched1``
     - 1656.00, 1862.84
     - R0
     - south, into the centre band
   * - ``u_desc0``
     - 890.88, 909.34
     - MX
     - north, into the centre band
   * - ``u_desc1``
     - 1656.00, 909.34
     - MX
     - north, into the centre band
   * - ``u_fbank1``
     - 522.72, 422.88
     - MX
     - north, into the south channel
   * - ``u_fbank3``
     - 1656.00, 422.88
     - MX
     - north, into the south channel

The west column starts 160 um inside the core and the east column ends 160 um
from its east edge. The north banks stand 60 um below the core's top edge and
the south banks 60 um above its bottom edge. The schedule SRAMs sit 150 um
below the north banks, and the descriptor SRAMs 150 um above the south banks,
aligned to the inner edge of their column.

.. list-table:: Regions of the core (pl-03)
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - West and east strips
     - 160 wide, full height
     - receive and transmit lanes and ``rmii_clock`` of the two ports on that
       side, next to their pads, and the vertical wiring past the macros
   * - Edge channels
     - 60 high, between the banks and the top and bottom core edges
     - the first cells behind the north and south pads
   * - North and south channels
     - 150 high, beside the bank pins
     - the frame bank controllers of the two banks on that edge
   * - Centre band
     - 834.7 high, between ``u_desc*`` and ``u_sched*``
     - schedule engines, queue managers, egress gates and selects, cycle
       timer, address table, the west-east crossing registers
   * - Centre channel
     - 348.8 wide, between the west and east macros
     - vertical wiring between the channels and the centre band, SPI logic
       near the north pads, test control and BIST near the south pads; no
       rows beside the schedule and descriptor SRAMs, so only wires pass there

Vertical wires pass the macro rows only through the centre channel and the
strips, because Metal4 is blocked over the macros and Metal5 runs
horizontally. In trial layouts before pl-03, strips of 120 um overflowed
global routing beside ``u_sched1`` and ``u_fbank2`` by 270 tracks, and strips
of 200 um overflowed the centre channel between ``u_sched0`` and ``u_sched1``
by 737 tracks while the strips stayed clear, which set them at 160 um. Banks
flush with the core edge left the north and south pads no room for their first
cells: the input buffer of ``spi_mosi`` was placed 400 um away under
``u_fbank0``, and MOSI setup failed by 0.66 ns. The banks therefore stand
60 um off the edge. The least gap between macros is 150 um. Each frame bank
controller has about 4,700 cells, about 0.1 mm2 after scan replacement, and a
784 x 150 um channel holds 0.12 mm2, so at the placement density of 0.50 the
controllers spread into the centre band.

.. list-table:: Routing of the floorplan
   :header-rows: 1

   * - Figure
     - pl-03 (global routing estimate)
     - rt-01 (routed)
   * - Overflow
     - 41 tracks on 33 gcell edges, tightest spot 105% of what detailed
       routing can fill
     - 12 tracks on 12 edges over the adjusted capacity, none over the real
       one, at the west corners of ``u_fbank2`` and ``u_desc1``
   * - Wire length
     - 7.79 m
     - 5.9 m
   * - Router violations and antenna nets
     -
     - 0 and 0

Global routing capacity
~~~~~~~~~~~~~~~~~~~~~~~

The global router divides the die into gcells of 7.2 um, so a gcell edge
is crossed by 15 tracks of Metal2 or Metal4 (0.48 um pitch) and 17 of
Metal3 or Metal5 (0.42 um pitch). It takes off these tracks by itself
what the layout blocks: the SRAMs (Metal2 to Metal4 over the whole macro),
the pad cells, the grid's via stacks from the rails to TopMetal1 and the
Metal5 straps over the SRAMs. Routing release 2.0's placed layout once with
its grid and once without showed the grid's share:

.. list-table:: Tracks that the grid takes, as the router counts them (release 2.0)
   :header-rows: 1

   * - Layer
     - Tracks without the grid
     - With the grid
     - Taken by the grid
   * - Metal2
     - 1,513,749
     - 1,466,696
     - 3.1%
   * - Metal3
     - 1,729,840
     - 1,713,514
     - 0.9%
   * - Metal4
     - 1,516,210
     - 1,469,157
     - 3.1%
   * - Metal5
     - 2,218,328
     - 2,100,569
     - 5.3%

A layer adjustment then cuts each layer's capacity further. Releases 1.0 to
2.0 use adjustments that were chosen for detailed routing's run time, not
derived from the layers, and cut Metal2 most because it carries the cells'
pin access. The last column is what the router leaves of a gcell edge's
tracks after the adjustment.

.. list-table:: Global router layer adjustments (releases 1.0 to 2.0)
   :header-rows: 1

   * - Layer
     - Adjustment
     - Tracks per gcell edge left to signals
   * - Metal2
     - 0.65
     - 5 of 15
   * - Metal3
     - 0.50
     - 8 of 17
   * - Metal4
     - 0.15
     - 12 of 15, less the stacks
   * - Metal5
     - 0.15
     - 14 of 17, less the straps

Global routing with no overflow against this adjusted capacity is the gate
that detailed routing starts from. Adjustments derived from the cells' pin
access, which the square-die candidate used, are in section "Findings of the
square-die candidate".

Power grid
~~~~~~~~~~

.. list-table:: Power grid (pl-03 and rt-01)
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
   * - Core ring, VDD and VSS
     - TopMetal1 and TopMetal2
     - 10 um per net, 2 um apart, 4.5 um from the core
   * - Core grid
     - TopMetal1 vertical, TopMetal2 horizontal
     - 3 um straps at 75.6 um pitch
   * - Standard-cell rails
     - Metal1, along every row
     - 0.44 um, joined to every TopMetal1 strap by a via stack at most three
       cuts wide
   * - SRAM supply
     - Metal5, horizontal across each macro
     - 2 um straps, a VDD and VSS pair 2 um apart every 40 um, one pair 10 um
       inside the pin edge
   * - Supply pads
     - 6 VDD and 6 VSS core pads, one IOVDD and one IOVSS per side
     - joined to the core ring

The Metal5 straps cross the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins, which run vertically on Metal4, and connect up to TopMetal1. A pair
takes about 11 of every 95 Metal5 tracks over a macro, 12%, and leaves the
rest to the signals that cross the macro rows.

Power, IR drop and electromigration estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power below is an estimate from the cell counts of the first synthesis
and the kit's typical Liberty (1.2 V, 25 C) at 100 MHz. It takes the peak
workload of the requirements (all ports at line rate, green queues draining,
the schedule read every cycle) and gives clock gating no credit. The
workload run of the testbench will replace the activities.

.. list-table:: Core power estimate
   :header-rows: 1

   * - Part
     - Basis
     - Power (mW)
   * - Register clocks and clock tree
     - 16,031 registers, clock pin energy of sg13g2_sdfrbpq_1 plus 6.9 fF of
       pin and wire, 15% for the tree
     - 57.3
   * - Register outputs
     - activity 0.10
     - 5.2
   * - Combinational cells
     - 57,114 cells, activity 0.10
     - 6.6
   * - Schedule SRAMs
     - 2 x 68.9 pJ per read, a read every cycle
     - 13.8
   * - Frame banks
     - 4 banks, 10 of 16 slots used, 101 pJ per access
     - 25.4
   * - Descriptor SRAMs
     - 10% of cycles
     - 0.6
   * - Leakage and pad receivers
     -
     - 1.0
   * - **Total**
     -
     - **110 mW, 92 mA at 1.2 V**

The limit is 2% of the rail at 1.25 times the peak workload power. Sign-off
measures at the workload's own power, where the limit becomes 1.6% because
the drop scales with the current. At the slow corner's 1.08 V these are
21.6 mV and 17.3 mV. Two estimates exist, and neither is a sign-off
measurement. A resistive mesh of the ring and straps, fed at its supply pads,
with the logic current spread over the rows and the SRAM currents over their
macros, gives the first two rows. The grid analysis of the placed design in
pl-03 gives the third, with all inputs at an assumed 10% activity at the slow
corner's 1.08 V and the current of the pad cells included.

.. list-table:: Static IR drop per core rail (estimates)
   :header-rows: 1

   * - Estimate
     - Power
     - Drop
     - Limit
   * - Mesh, peak workload, core only
     - 110 mW
     - 4.7 mV (0.43%)
     - 17.3 mV (1.6%)
   * - Mesh, 1.25 x peak workload, core only
     - 137 mW
     - 5.9 mV (0.54%)
     - 21.6 mV (2%)
   * - Placed design (pl-03), 10% activity, pads included
     - 142 mW, 87 mW of it in the pads
     - VDD 11.1 mV (1.03%), VSS 7.7 mV (0.71%)
     - 17.3 mV (1.6%)

Scaled to the same 142 mW, the mesh would give 6.1 mV. The grid analysis
gives about 1.8 times that, because the mesh leaves out resistance that the
analysis sees, such as the via stacks and the joints to the pads. Its figure
is within the limit at the workload's own power, but it counts the pads' own
current, which sign-off leaves out, and it rests on an assumed activity. The
drop stays open until sign-off measures it on the routed design.
Widening the ring to 20 um and the straps to 4 um lowers the mesh figure by a
third (5.9 mV to 4.0 mV at 1.25 times the workload).

Current density must stay under 70% of the DC limit at 125 C. The limits are
the ``DCCURRENTDENSITY AVERAGE`` values of the kit's technology LEF, which
gives no temperature, and they are taken as the 125 C limits. The currents are
those of the mesh at 1.25 times the peak workload.

.. list-table:: Supply current density (estimate, 1.25 x peak workload)
   :header-rows: 1

   * - Conductor
     - DC limit
     - Largest current
     - Share of the limit
   * - Core ring, 10 um TopMetal2 (16 mA/um)
     - 160 mA
     - 25.1 mA at the south VDD pad
     - 16%
   * - Grid strap, 3 um TopMetal1 (15 mA/um)
     - 45 mA
     - 9.1 mA where a strap meets the ring
     - 20%
   * - SRAM strap, 2 um Metal5 (2 mA/um)
     - 4 mA
     - 1.8 mA, a schedule SRAM fed from one end of each strap
     - 45%
   * - Standard-cell rail, 0.44 um Metal1 (1 mA/um)
     - 0.44 mA
     - 3.4 uA
     - 1%

Every share is below 70%. Via arrays are left to the sign-off grid check,
because the LEF gives their limits without a unit. The project's own current
density check needs the currents of a sign-off grid analysis, which no run has
produced yet, so the current density is not yet measured.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

The row area is the core less the macros with their halos, about 3.4 mm2 in
pl-03. Decap must fill at least 60% of the row area that the placed cells and
the clock tree leave free. It is inserted after clock tree synthesis and hold
repair, before routing, and the rest of the free area takes timing repair and
filler.

.. list-table:: Decap (rt-01)
   :header-rows: 1

   * - Figure
     - Value
   * - Free row area after the clock tree
     - 1,792,881 um2
   * - Decap
     - 1,111,581 um2, 62.0% of the free area (at least 60%)

Spare cells come in 100 groups of 7 cells (nand2, nor2, inv, a register, buf,
mux2 and a21oi), 700 cells or 1.05% of the instances in pl-03, with their
inputs tied low. The spare registers are clocked by the core clock. The groups sit on a square grid of at most
230 um pitch (223.8 um on this core, 10 x 10 sites), moved off the macros. The
farthest instance is 159 um from a group by the placement's own estimate,
against the 200 um limit.

Scan chains
~~~~~~~~~~~

The layout replaces every register by its scan cell and stitches four chains,
ordered in bands along the macro rows. The falling-edge registers sit at the
head of chain 0, right after ``scan_in[0]``, and a lock-up latch
(sg13g2_dllrq_1) sits wherever a chain changes clock.

.. list-table:: Scan chains (pl-03)
   :header-rows: 1

   * - Figure
     - Value
   * - Chain lengths
     - 3,846, 3,846, 3,846 and 3,845 registers
   * - Falling-edge registers at the head of chain 0
     - 18 (the 12 transmit registers, ``sync_cycle``, ``sync_red`` and the
       four local transmit resets)
   * - Lock-up latches
     - 5
   * - Buffers on hops longer than 100 um
     - 85
   * - ``scan_en`` tree
     - 15,384 loads, 2,201 buffers in 4 levels

Findings of the square-die candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 2.0, a candidate for a release 3.0 put release 2.0's function
on a square die under the die goal of 7,618,000 um2. It was laid out and
signed off for study (runs gr-04 and so-09) and was not released, because
the global routes of every arrangement ended over capacity. Its flow stands
at commit adedc8d. The sections above describe release 2.0's flow, which is
the one that make builds. The findings below are kept for a later layout at
a smaller die, and none of them is part of release 2.0.

Square outline
^^^^^^^^^^^^^^

The candidate was a derivative with an outline of its own. The starting
utilization of 53% set release 1.0's outline at RTL freeze and stays with
releases 1.0 to 2.0, and no square die under the goal can keep it, because
the 2,692,592 um2 of cells and SRAM at 53% need release 1.0's core. The
candidate therefore started at 65.6%, and it had to hold every other target
of this specification.

- The goal gives a side of at most 2,760.07 um.
- The pad ring takes 362.88 um on each side (section "Pad ring"), so the
  core is at most 2,034.31 um across, and 2,026.08 um (67 x 30.24 um) on
  the site and row grid.
- The die is 2,751.84 um square, 7,572,623 um2, 84.5% of release 1.0's.
- Release 2.0's synthesis fills 65.6% of the core: 1,237,626 um2 of cells
  and 1,454,966 um2 of SRAM in 4,104,999 um2.

Scan replacement, the reset and scan-enable trees, repair and the spare cells
took the core to 74.3% at detailed placement (run gr-04), against about 59%
in release 2.0, and the candidate's floorplan check held the placed design to
at most 75%. At 65.6% the global placer already spreads the cells at the
least density that the rows allow (0.62), so no placement setting has room
to thin them.

On the candidate's die each pad row is 2,751.84 - 2 x (140 + 180) =
2,111.84 um long. West and east hold 22 pads or 1,760 um, which leaves 15 um
between neighbours (29 um on the south side and 76 um on the north side).

Narrower core rings (run RING)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Of the ring's depth (section "Pad ring"), only the core ring is wider than a
rule needs. Its largest current, 25.1 mA at 1.25 times the peak workload, is
16% of the DC limit of a 10 um TopMetal2 ring (section "Power, IR drop and
electromigration estimate"), so current density alone would allow rings of
about 2.3 um. Two rings of 3 um would bring the ring's depth to 332.64 um
(11 x 30.24 um) and allow a core of 2,056.32 um in a die of 2,721.60 um
(7,407,107 um2). The ring's width also sets the IR drop, which sign-off
measured at 0.48% of the rail with the 10 um rings in release 2.0 (run
so-08). The drop of a narrower ring was not analysed.

Run gr-04 laid out that outline once with the candidate's arrangement (run
RING), at 63.7% starting utilization, with the 30.24 um gained spread over
the gap between the banks and the centre band. Its four global routes ended
0, 1, 0 and 2 tracks over the derived capacity, so the wider core did not
clear the overflow either, and the candidate kept the 10 um rings and the
362.88 um depth.

Edge-row arrangement
^^^^^^^^^^^^^^^^^^^^

The candidate placed its macros at R0 or MX only, as release 2.0 does, with
every macro's pins on one long edge, which faces a channel of the logic that
it serves. Each macro kept a 10 um halo, and 20 um along its pin edge, three
75 um squares outside each inner macro corner were held to 30% cell density
at placement, and macros stood at least 40 um apart.

The SRAMs block Metal2 to Metal4, so a vertical wire can pass an SRAM row
only beside its macros, and two 784.48 um macros side by side leave 457 um of
the 2,026.08 um core. Release 2.0's routes (run so-08) cross the middle of
its core with about 2,200 vertical and 2,100 horizontal wires, and a micron of
free width carries 2.9 vertical tracks with the derived adjustments (run
gr-04). The candidate therefore put the two pairs of frame banks, the only
SRAMs that must sit side by side, in rows along the north and south edges,
with their pins facing the centre, where only the edge pads' few wires cross
them. In the band between the rows no height held more than one 784.48 um
SRAM. The west schedule SRAM stood low and the east one high, with the
descriptor SRAMs between them.

.. list-table:: Macro places of the square-die candidate
   :header-rows: 1

   * - Instance
     - Lower left in the core (um)
     - Orientation
     - Pins face
   * - ``u_fbank0``
     - 208.32, 1655.64
     - R0
     - south, into the north channel
   * - ``u_fbank2``
     - 1033.44, 1655.64
     - R0
     - south, into the north channel
   * - ``u_fbank1``
     - 208.32, 34.02
     - MX
     - north, into the south channel
   * - ``u_fbank3``
     - 1033.44, 34.02
     - MX
     - north, into the south channel
   * - ``u_sched0``
     - 140.16, 597.24
     - MX
     - north, into the west band
   * - ``u_sched1``
     - 960.00, 1239.84
     - R0
     - south, into the east band
   * - ``u_desc0``
     - 140.16, 1069.74
     - R0
     - south, into the west band
   * - ``u_desc1``
     - 1469.28, 846.72
     - MX
     - north, into the east band

The core started 362.88 um inside the die on every side, so die coordinates
add 362.88 um to these.

.. list-table:: Regions of the core of the square-die candidate
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Edge channels
     - 34 high, between the bank rows and the core's north and south edges
     - the first cells behind the north and south pads; held to 10% cell
       density at global placement, so that other logic stays out
   * - Strips beside the bank rows
     - 208 wide, the height of each bank row
     - the first cells and transmit registers of the port pads beside the
       rows, and the vertical wiring past the rows
   * - Gaps between the banks
     - 40.64 wide
     - a few vertical wires; held to 10% at global placement
   * - North and south channels
     - the band's edge along each bank row's pins
     - the frame bank controllers
   * - Centre band
     - 1,285 high, between the bank rows
     - the schedule and descriptor SRAMs, the receive and transmit lanes
       beside their pads, the schedule engines, queue managers, egress gates
       and selects, the cycle timer, the address table, the host interface,
       test control and BIST

The edge zones held the channels in front of the north and south pads to 10%
during global placement only. Held through legalization too, they left those
pads' first cells and output registers 150 to 500 um from their pads
(``spi_mosi`` 383 um, the ``sync_cycle`` register 500 um). Taken off right
after global placement, they left every north and south pad's cells 47 to
75 um away (run gr-04, R5), against 45 to 91 um in release 2.0.

Run gr-04 built this arrangement (A) and two others of different topology
and chose it by its global routes. Release 1.0's two macro columns (C) leave
only 457 um of free width over 983 um of the core's height, and ended the
global-route stage 1,041 gcell edges and 3,757 tracks over after repair. The
edge rows with the schedule SRAMs in a centre column (B), their pins facing
each other across a 168 um channel closed at its ends by the descriptor
SRAMs, ended 1,517 edges and 4,204 tracks over.

The first version of A had 60 um edge channels, 140 um strips and a 176 um
gap between the banks. The placer filled the edge channels with logic, whose
wires reached the centre through the gap, and global routing overflowed there
by 479 tracks after repair. Holding the edge channels and the gap to a low
density (A') moved the crowd to the 140 um strip east of ``u_sched1``, in
front of port 2's receive pads. The arrangement in the tables above (A''),
with 34 um edge channels, 40.64 um gaps, 208 um strips beside the rows and
``u_sched1`` moved 141 um further from the east edge, ended the global-route
stage with no overflow after repair and routed in detail with no violation.
The reference stage's first global route of A'' was still 2 tracks over, and
no later run repeated its zero after repair in the global-route stage. The
west strip beside ``u_sched0`` and ``u_desc0`` is 140.16 um and is the
tightest channel (98% of the Metal2 tracks that the adjustment leaves, at its
fullest line in the trial's routes, against 44% in release 2.0's 160 um
strip). Aligning those SRAMs to the bank column widened it to 208 um but
moved the overflow to the south-west corner of ``u_sched1``, 4 gcell edges
over (run gr-04), so the narrower strip stayed.

Global routing capacity derived from pin access
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The candidate replaced release 2.0's layer adjustments by ones derived from
the layers, which were committed before any of its arrangements was judged.
The router already takes off what the layout blocks (section "Global routing
capacity"), so the adjustment needs to cover only what the router cannot see,
which is the cells' pin access. Every signal pin of a standard cell is on
Metal1 and is reached by a via to Metal2. The via's landing takes its Metal2
track from wires that pass through the gcell. Release 2.0's netlist has
274,342 signal pins on 885,109 sites, 0.31 pins a site. A gcell holds 15
sites in each of 1.9 rows, 28.6 sites, so rows filled with logic put 8.9
pins in it, and 8.9 of the 15 Metal2 tracks are lost, which gives an
adjustment of 0.59. Release 2.0's routes bear this out, with vias from Metal1
on 4.7 Metal2 tracks of a gcell on average at its placement density of about
one half, and on 9 at the 90th percentile. The wire that leaves a pin turns
onto Metal3 through a via from Metal2 at 0.79 of the pins (3.7 Metal3 tracks
per gcell against 4.7), which takes 7.0 of the 17 Metal3 tracks in full rows
and gives 0.41. Metal4 and Metal5 carry no pin access, so their adjustment
is 0.

.. list-table:: Derived layer adjustments of the square-die candidate
   :header-rows: 1

   * - Layer
     - Releases 1.0 to 2.0
     - Derived
     - Tracks per gcell edge left to signals, derived
   * - Metal2
     - 0.65
     - 0.59
     - 6 of 15
   * - Metal3
     - 0.50
     - 0.41
     - 10 of 17
   * - Metal4
     - 0.15
     - 0
     - 15 of 15, less the stacks
   * - Metal5
     - 0.15
     - 0
     - 17 of 17, less the straps

Detailed routing that has been seen allows the derived values. Release 2.0's
routes (run so-08, counted by ``scripts/route_use.py``) used at most 14, 16,
15 and 15 tracks across one gcell edge on Metal2 to Metal5, and 8, 11, 12
and 11 at the 99th percentile. Of the 12 edges where Metal3 carried 16
tracks, 9 lie along the pin edge of ``u_fbank0``, where there are no rows and
so no pin access, and 3 in rows of the north channel and the north edge
channel. In gr-03's layout at 85%, detailed routing ended clean with 16 of 17
Metal3 tracks used across edges in the rowless centre channel, where the
router had allowed 8. The detailed routes of A'' used at most 13, 17, 15 and
17 tracks on Metal2 to Metal5, and 8, 12, 13 and 14 at the 99th percentile,
against the derived 6, 10, 15 and 17 that global routing allows (run gr-04).

The choice of adjustments decides the gate. A'' passed the global-route
stage only under the derived ones. Routed without timing on the same
database, it was 2 tracks over on 2 edges under the derived adjustments and
43 tracks over on 42 edges under release 2.0's (run gr-04). A change of the
derived values needs a detailed-routing result that calls for it, recorded in
a run.

Why the candidate was not released
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Global routing with no overflow against the adjusted capacity is the gate
that detailed routing starts from. The candidate routed globally four times:
the global-route stage's first route and its route after repair, then the
reference stage's two. In every run of arrangement A that run gr-04 lists, at
least one of the four ended over the derived capacity, by 1 to 4 tracks in
its best variants. The best of them are these:

.. list-table:: Best global routes of the square-die candidate (run gr-04)
   :header-rows: 1

   * - Run
     - Layout
     - Tracks over, four routes
   * - A''
     - the arrangement above, before the fixes of the floorplan's review
     - 1, 0, 2, 0
   * - V1
     - the fixes, with the grid straps moved 21.7 um, off the end of
       ``u_sched0``
     - 0, 0, 2, 3
   * - K1
     - the fixes, with the reset branches on paths clear of the SRAMs, the
       grid straps moved, rows in the gaps between the banks and spare
       columns there
     - 2, 1, 1, 3
   * - S1
     - K1 with spare groups that reach every row, the candidate's flow as
       committed
     - 0, 0, 2, 2
   * - RING
     - S1 with 3 um core rings and a 2,056.32 um core
     - 0, 1, 0, 2

The overflow lay at the inner ends of the schedule SRAMs, mostly at the
south-east corner of ``u_sched0`` and the south-west corner of ``u_sched1``,
on Metal2 and Metal4, where the vertical wires past their rows turn: the
frame banks' read data between the bank rows and the egress selects, the
repair buffers on those nets, the schedule SRAMs' own pins and the BIST bus
from the centre. Each end leaves 1,101 to 1,242 um of free width at its
height, about 43% used on average, but the router keeps those wires next to
the end and leaves 1 to 4 tracks short after its rounds. Moving either SRAM,
its orientation, the descriptor SRAMs, the grid's straps and stacks, the
corner zones, the gaps' rows, the placement's mode and the clock tree's rules
each moved or raised the overflow, and none removed it.

The layouts themselves were sound in the back end's own extraction. K1 and
S1 routed in detail with no violation and no antenna net, S1 in 14 s. K1 met
timing in every mode at both corners (worst setup +0.403 ns, worst hold
+0.085 ns at the fast corner, removal +0.255 ns at the fast corner). S1 gave
setup +0.406 ns (slow) and +0.496 ns (fast), hold +0.250 ns and +0.109 ns in
the functional mode (+0.076 ns at the fast corner in the shift mode) and
removal +0.207 ns (fast).

Run so-09 signed off S1's layout with ``make signoff`` from a clean checkout
at 24500d2 and printed SIGNOFF FAIL: 26 passed, with drc, goals and record
failed and routing open. Setup and hold with 5% OCV closed in every mode at
all three corners (63 of 63), electrical limits passed (28 of 28), LVS passed
(26 of 26), static IR drop was 4.81 mV (0.40%) on VDD and 3.93 mV (0.33%) on
VSS, and scan shift passed through the four chains (4,004, 4,004, 4,004 and
4,003). Its figures were 93.2 mW, setup +0.530 ns, hold +0.075 ns and 6.02 m
of wire. DRC failed two fill density rules (below). The goals check failed on
the pending row, because the candidate's die meets the goal and the command
asks for the row to be removed, and the row stayed because nothing was
released. The record check failed against release 2.0's recorded figures, as
expected for another outline. The project's own route-overflow check failed
on the reference stage's two routes, 2 tracks each. Release 2.0 therefore
stays the product, and the die goal stays open with its best square figure,
7,572,623 um2.

Planned reset of the capture registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The candidate gave the capture registers a planned reset distribution in
place of the shared tree (section "Reset of the capture registers"). A tap
buffer (sg13g2_buf_8) at the functional reset's multiplexer drove one branch
per port, a row of sg13g2_buf_4 repeaters at most 350 um apart on a path to
the port's capture registers that passes clear of the macros and their halos.
Repair left the tap, the repeaters and their nets alone. The stages before
the reference stage left the removal check at these registers out of their
hold repair, because without the references' latency it reads a miss of
about 4 ns that is not there, and hold repair after the tree had put six
delay cells in front of each branch. The reference stage then added delay
cells, 0.72 ns each at the slow corner, for exactly what the removal check at
the references' latency missed, with 0.35 ns of margin.

In K1 the reference stage sized 4 or 5 delay cells a port from removal misses
of 2.27 to 2.86 ns, against up to 33 cells and 7 ns in the shared tree, and
the back end's extraction gave removal +0.255 ns (fast) in K1 and +0.207 ns
(fast) in S1 (run gr-04). The first version of the branch placed its
repeaters on a straight line, two of them inside ``u_sched0``, and hung the
four branches on the root of the 15,268-load reset tree (design review, R63).
The branch does not cause the overflow, because K1 without it (AB1) ended 2,
3, 2 and 1 tracks over. Run so-09 closed setup and hold in every mode, but
its record gives no separate removal figure at these registers.

Decap and spare groups
^^^^^^^^^^^^^^^^^^^^^^

After the clock tree 32.3% of the candidate's row area was free, against
50.5% in release 2.0. Decap to 62% of it left 12.3% of the row area, and hold
repair after global routing found packed rows (design review, R61). The
candidate inserted decap to 60.5% of the free area instead of 62%, since
repair after decap only takes free area, which raises the share. S1 ended at
63.3% (run gr-04).

Release 2.0's spare groups reach the logic that is placed at the spares
stage. On the candidate's trial routes five instances lay over 200 um from a
group (the ``rst_n`` pad's buffer in the gap between the south banks at
414 um), and groups whose grid point fell on a bank were split across it
(design review, R62). In K1, repair buffers placed after the spares stage in
the 40 um gap between two banks stood 221 um from the nearest group. The
candidate's spare groups therefore reach every row:

- Every row counts, sampled every 60 um, with 150 um of reach. The check
  measures 200 um from each group's centre after legalization, which lay up
  to 45 um further than the grid point.
- A group site that falls on a macro moves to the nearest side with room for
  the whole group, clear of the pin-edge keep-out.
- The core side of every signal pad counts as logic that a group must reach.
- Where no row of cells fits, as in a gap between banks, the group's cells
  stand in one column.

S1 had 118 groups of 6 cells, 1.02% of the instances, with the farthest
instance 166 um away at the spares stage. The project's spare check on S1's
final layout found 118 groups, 0.90% of the instances, with the farthest
instance 167 um away (run gr-04). Release 2.0 has 100 groups, 0.88%, with the
farthest instance 180 um away (run so-08).

Fill density on a smaller die
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run so-09's DRC failed two fill density rules: the global GatPoly density
was under 15% (GFil.g, 1 marker), and the Metal2 coverage was under 25% in
three 800 x 800 um windows (M2Fil.h). The fill stage, sized for release
2.0's die, falls short on the smaller one. Neither the review of the
candidate's floorplan nor run gr-04 measured fill, so so-09 is the only
figure.
