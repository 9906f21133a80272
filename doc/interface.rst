Lippe-IRT interface
===================

This description gives every pin and register of Lippe-IRT as you see them
from the board and from the host. Behaviour behind them is in the Lippe-IRT
specification.

Pins
----

Every pin has a pad. Outputs, the RMII references among them, use
sg13g2_IOPadOut30mA, and inputs sg13g2_IOPadIn.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``p0_ref_clk`` .. ``p3_ref_clk``
     - out
     - west (0, 1), east (2, 3)
     - 50 MHz RMII reference to the PHY; low while ``rst_n`` is low
   * - ``pN_txd[1:0]``, ``pN_tx_en``
     - out
     - beside ``pN_ref_clk``
     - RMII transmit, valid at the reference's rising edge at the PHY
   * - ``pN_rxd[1:0]``, ``pN_crs_dv``, ``pN_rx_er``
     - in
     - beside ``pN_ref_clk``
     - RMII receive, launched by the PHY on the reference's rising edge
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI mode 0 slave
   * - ``spi_miso``
     - out
     - north
     - SPI read data; 0 outside a read's data phase
   * - ``irq``
     - out
     - north
     - high while any enabled flag in ``IRQ_STATUS`` is set. It is
       registered, so it follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one core
       cycle later.
   * - ``sync_cycle``
     - out
     - north
     - high for 20 ns at each cycle start
   * - ``sync_red``
     - out
     - north
     - high during the red phase
   * - ``ts_latch[1:0]``
     - in
     - north
     - asynchronous; a rising edge latches the time
   * - ``clk``
     - in
     - south
     - 100 MHz core clock
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, at least 100 ns
   * - ``test_mode``
     - in
     - south
     - 1 for scan
   * - ``scan_en``
     - in
     - south
     - 1 to shift the scan chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - four scan chains
   * - ``bist_en``
     - in
     - south
     - 1 runs the memory test
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - memory test finished, and its result

Register map
------------

Registers are 32 bits wide and addressed by word over SPI. Reserved bits
read 0 and ignore writes. Write them as 0, because a later release can give
them a function, as release 2.1 did with bit 3 of ``CONTROL``. Addresses not
listed read 0 and ignore writes. The register region is address bits 15:6 at
0, and a counter clears only on an access to its own address.

Counters are 16 bits, count at most one event a cycle and stop at 0xFFFF.
While ``READ_CLEAR`` is 0 a counter clears when written (any value), as in
release 2.0. While it is 1 (release 2.1) a counter clears when read, and a
write to it is ignored. A clear lasts one core cycle. The core takes one
request at a time and acts on a register read or write in its fetch cycle,
whose edges the Lippe-IRT specification counts from the ``spi_sck`` rise of
the request (section "Counter reads (release 2.1)"). A read returns the
counts made before the fetch cycle, and with ``READ_CLEAR`` at 1 it clears
exactly those counts, so a count in the fetch cycle is kept (see "Where
requests meet"). Drops that meet on one port are counted in consecutive
cycles, one each.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x4C495254
     - chip identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``switch_en`` (receive lanes accept frames), bit 1 ``timer_en``,
       bit 2 ``sched_en`` (red phases follow the schedule), bit 3
       ``READ_CLEAR`` (counter reads clear and counter writes are ignored),
       bits 7:4 ``port_en[3:0]``, bits 11:8 ``preempt[3:0]`` (link partner
       preemption capable). ``READ_CLEAR`` resets to 0 and is read and
       written like the other bits on release 2.1. Releases 1.x and 2.0
       reserve bit 3, so they read 0 there and ignore writes. A part that
       reads back 1 after a write of 1 has the feature, and you then write
       the bit to the setting that you want. Release 2.0 software that writes
       1 to bit 3 turns clear-on-read on. A frame that is being received or
       sent when ``switch_en`` or its ``port_en`` changes is finished as
       before the change.
   * - 0x0002
     - ``STATUS``
     - R
     -
     - bit 0 red phase now, bits 7:4 ``cut_pending[3:0]`` (port holds a cut
       frame), bits 23:16 free cells / 2 (0 to 128)
   * - 0x0003
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 cycle start, bit 1 ``ts_latch[0]``, bit 2 ``ts_latch[1]``, bit 3
       schedule miss, bit 4 frame dropped
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0005
     - ``QUEUES``
     - R
     - ``QUEUES``
     - priority queues per egress port
   * - 0x0008, 0x0009
     - ``TIME_LO``, ``TIME_HI``
     - RW
     - 0
     - A read of ``TIME_LO`` returns the time at the start of its fetch cycle
       and copies the upper half of that time into a holding register, which
       ``TIME_HI`` then reads. Writing ``TIME_LO`` and then ``TIME_HI`` loads
       the timer. Let W be a write's fetch edge (the fifth edge after its
       56th SCK rise) and F a read's. After a ``TIME_HI`` write that loads V,
       the time reads V from the edge after W, holds it for four cycles and
       counts on from the fifth, so four increments are lost, and a
       ``TIME_LO`` read returns V + 10 x (F - W) - 50 ns. After a
       ``CONTROL`` write that sets ``timer_en`` with the time stopped at T,
       the first increment shows at the fourth edge after W, and a read
       returns T + 10 x (F - W) - 40 ns. Both hold with ``RATE_CORR`` at 0.
   * - 0x000A
     - ``RATE_CORR``
     - RW
     - 0
     - signed 24-bit rate correction, 2^-24 ns per core cycle. Every green
       frame and its gap end by the port's own red start from 0x800000 to
       0x0064DD (-5% to +153 ppm). A larger value can run a green frame into
       the red phase, by up to 5.9 us at 0x7FFFFF (+5%). The gate compares a
       frame's time in wire nanoseconds, (length + 20) x 80 ns, with a time
       left in corrected nanoseconds and does not scale it. Of its 135 ns lead
       (``START_LEAD``, 30 ns of pipeline and 80 ns of gap wait) at least
       20 ns is spare, because a start held in the previous gap sends its
       first dibit at the gap's end and not 25 ns later. With the timer fast
       by r, a frame of time D therefore ends up to
       ((D + 90 ns) x r - 20 ns) / (1 + r) after the port's own red start. The longest frame (1,522 bytes,
       123.36 us) reaches 19 ns at +153 ppm, and the timer's fraction takes
       the last nanosecond.
   * - 0x000B
     - ``CYCLE_LEN``
     - RW
     - 0
     - cycle length in ns, 24 bits; 0 stops the cycles
   * - 0x000C
     - ``RED_LEN``
     - RW
     - 0
     - red phase length in ns, 24 bits
   * - 0x000D, 0x000E
     - ``CYCLE_BASE_LO``, ``CYCLE_BASE_HI``
     - RW
     - 0
     - time of a cycle start; writing ``CYCLE_BASE_HI`` makes it the next start
   * - 0x0010 .. 0x0013
     - ``TS_LATCH0_LO``, ``TS_LATCH0_HI``, ``TS_LATCH1_LO``, ``TS_LATCH1_HI``
     - R
     - 0
     - time of the last rising edge of ``ts_latch[n]``
   * - 0x0018 .. 0x001B
     - ``LINE_DELAY0`` .. ``LINE_DELAY3``
     - RW
     - 0
     - line-delay compensation of each egress port in ns, 16 bits
   * - 0x001C
     - ``CT_WINDOW``
     - RW
     - 1000
     - half width of the cut-through arrival window in ns, 16 bits
   * - 0x001D
     - ``AGE_TIME``
     - RW
     - 300
     - address aging time in ms, 16 bits; 0 disables aging
   * - 0x001E
     - ``HOST_CELLS``
     - RW
     - 0
     - host-owned cells at the top of every bank, 0 to 32; change only while
       ``switch_en`` is 0
   * - 0x0020 + N
     - ``RX_FRAMES[N]``
     - R, clears on write at ``READ_CLEAR`` 0 and on read at 1
     - 0
     - good frames received on port N
   * - 0x0024 + N
     - ``TX_FRAMES[N]``
     - R, clears on write at ``READ_CLEAR`` 0 and on read at 1
     - 0
     - frames sent on port N; a fragmented frame counts once, when its last
       fragment ends, and a frame whose held remainder is discarded counts in
       ``DROPS`` and not here
   * - 0x0028 + N
     - ``RX_ERRORS[N]``
     - R, clears on write at ``READ_CLEAR`` 0 and on read at 1
     - 0
     - frames received with a CRC error, ``rx_er``, bad length or a bad
       fragment, and held first fragments that time out (Lippe-IRT
       specification, section "Fragments"). ``rx_er`` before the start
       delimiter is ignored.
   * - 0x002C + N
     - ``DROPS[N]``
     - R, clears on write at ``READ_CLEAR`` 0 and on read at 1
     - 0
     - frames dropped for want of cells or descriptors, and head frames and
       held remainders that the gate discards
   * - 0x0030 + N
     - ``SCHED_MISS[N]``
     - R, clears on write at ``READ_CLEAR`` 0 and on read at 1
     - 0
     - cut-through entries skipped because no frame came in the window, or
       because the port could not start the frame in time
   * - 0x0034 + N
     - ``RX_STAMP[N]``
     - R
     - 0
     - low 32 bits of the time at the start delimiter of the last good frame
       received on port N. An express frame that arrives while a preemptable
       frame waits for its next fragment is not stored and leaves the stamp
       unchanged.
   * - 0x1000 .. 0x13FF
     - schedule memory west (``u_sched0``)
     - RW
     -
     - entry E at 0x1000 + 2E (bits 31:0) and 0x1001 + 2E (bits 63:32)
   * - 0x1400 .. 0x17FF
     - schedule memory east (``u_sched1``)
     - RW
     -
     - as west
   * - 0x2000 .. 0x20FF
     - descriptor memory west (``u_desc0``)
     - R
     -
     - for test; the queue managers own it
   * - 0x2100 .. 0x21FF
     - descriptor memory east (``u_desc1``)
     - R
     -
     - as west
   * - 0x8000 .. 0x9FFF
     - frame memory
     - RW
     -
     - bank B, word W at 0x8000 + 0x800 B + 2W (bits 31:0) and one higher
       (bits 63:32)

With ``READ_CLEAR`` at 1 the sum of your reads of a counter equals its
events as long as all of the following hold from the first read to the last.

- Every read is completed and its word reaches you intact. A read cut short
  after its 24th ``spi_sck`` rise, or corrupted on the bus, has cleared counts
  that cannot be fetched again.
- No read returns 0xFFFF, which means at least 65,535 events.
- Only one part of your software reads the counters.
- ``READ_CLEAR`` stays at 1, so write ``CONTROL`` only by read-modify-write.
- No chip reset and no BIST run comes between the reads, because both clear
  the counters and ``READ_CLEAR``.

To keep every read below 0xFFFF, read each counter within its longest read
interval below, measured between the core's fetches of two reads in the
chip's core time, and keep a margin for your own timer. The Lippe-IRT
specification derives these intervals from each counter's fastest count rate
in its section "Counter reads (release 2.1)", with a margin for a link
partner up to 100 ppm fast. They hold only for link partners that keep the
7-byte preamble and the 12-byte gap. A partner that shortens them makes
``RX_FRAMES``, ``RX_ERRORS`` and ``DROPS`` count faster, and ``TX_FRAMES``
of a port that forwards its frames cut-through.

.. list-table::
   :header-rows: 1

   * - Counters
     - Longest read interval
   * - ``RX_FRAMES[N]``
     - 0.440 s
   * - ``TX_FRAMES[N]``, ``RX_ERRORS[N]``
     - 0.104 s
   * - ``DROPS[N]``
     - 68.9 ms, which includes a backlog of up to 256 queued frames that the
       gate can discard, for example after a change of ``CYCLE_LEN``,
       ``RED_LEN``, ``LINE_DELAY`` or ``preempt``. It discards one head frame
       per 16 core cycles, in green phases only (256 frames take 41 us of
       green phase).
   * - ``SCHED_MISS[N]``
     - 254 x the shortest ``CYCLE_LEN`` in force since the last fetch, and at
       least 5.24 ms. Read the four counters just before you write
       ``CYCLE_LEN``, ``CYCLE_BASE_HI``, ``TIME_HI`` or the schedule, because a new cycle
       start can come early.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - schedule SRAM
     - host write and schedule engine read of the same entry in one cycle
     - the engine has priority; the host access waits for the next free cycle
       (at most 2 cycles), and the engine reads the old entry
   * - frame bank
     - host access and lane writes or port reads
     - each has its own slot; the host waits for its slot (at most 16 cycles)
   * - queue
     - enqueue and dequeue of one queue in one cycle
     - both happen; an enqueue takes 4 cycles for each destination port, and
       an empty queue's enqueued frame becomes its head and can be granted 4
       to 6 cycles after the enqueue completes
   * - counter
     - host clear and hardware count in one cycle
     - the counter ends at 1 from any value, 0xFFFF included, so the count of
       that cycle is kept (release 1.0 ended at 0); with ``READ_CLEAR`` at 1
       the clear is the read
   * - counter
     - host read and hardware count in one cycle
     - the read returns the value before the count, and the next read
       includes it; with ``READ_CLEAR`` at 1 the read also clears, so the
       counter ends at 1 and the next read includes the count
   * - counter
     - ``CONTROL`` write of ``READ_CLEAR`` and a counter read or write
     - never in one cycle, because the core takes one request at a time;
       each counter access follows the last ``CONTROL`` write before it
   * - ``IRQ_STATUS``
     - host clear and a new event on the same bit in one cycle
     - the bit stays set
   * - ``TIME_HI``
     - host load and the timer's own increment
     - the loaded value wins, and four increments are lost (register map,
       ``TIME_LO`` and ``TIME_HI``)

Timing constants
----------------

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``CT_LATENCY``
     - 14 core cycles, from the reference edge after which the PHY drives the
       first receive dibit of a byte to the reference edge after which the
       chip drives that dibit on ``pN_txd``; the transmit pins change on the
       falling core edge half a cycle later, so 14.5 cycles pass between the
       two pin changes
   * - ``START_LEAD``
     - 25 ns, from the core edge that starts a frame to the first preamble
       dibit on the pins. Planned local starts are issued only in cycles
       with ``rmii_phase`` at 0; green starts come in either phase, so their
       lead is 25 or 15 ns.
       It does not apply to cut-through frames, whose preamble follows the
       incoming one.
