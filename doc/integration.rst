Lippe-IRT integration notes
===========================

Lippe-IRT connects four 100 Mb/s Ethernet PHYs over RMII, a host over SPI and
a 100 MHz clock, and gives cycle-sync outputs to the drive. It is the source of
the 50 MHz RMII reference of every PHY. Every pin and register is described in
the Lippe-IRT interface (section "Pins"), and the bond pads with their
coordinates in the Lippe-IRT pad list. Limits below are the specification's
(Lippe-IRT specification, section "Clocks, resets and modes" and section
"Floorplan, budgets and power"). Each measured figure names the run that made
it. Figures marked as derived come from the kit's Liberty tables in the
specification and are estimates.

The design is not signed off yet. The Lippe-IRT sign-off checklist lists what
run so-01 met and what is still open.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Range
     - Use
   * - Core, VDD and VSS
     - 6 each, spread over all four sides
     - 1.08 V to 1.32 V
     - logic, SRAMs, the core side of every pad
   * - I/O, IOVDD and IOVSS
     - 1 each per side
     - 3.0 V to 3.6 V
     - the pad drivers and receivers

Every signal pin works at the I/O voltage. Give every supply pad its own
connection to the planes. In run so-01 the workload (all four ports cut-through
forwarding at line rate, green queues draining, the schedule read every cycle)
took 111.3 mW at the typical corner, 53.9 mW of it in the pads and 57.3 mW in
the core. The static drop on the core rails was 4.34 mV on VDD and 3.68 mV on
VSS at that power, without the pads' own current.

Power-up and resets
-------------------

Hold ``rst_n`` low while both supplies come up, and release it only after both
are within range and ``clk`` has run within its limits (below) for at least
the chip reset's minimum length. The order of VDD and IOVDD follows the rules
of the kit's I/O library, which the chip adds nothing to.

.. list-table:: Resets (Lippe-IRT specification, section "Resets")
   :header-rows: 1

   * - Reset
     - How you assert it
     - Minimum length
     - What it clears
   * - Chip reset
     - ``rst_n`` low, with ``clk`` running
     - 100 ns (10 core cycles)
     - every core register, the SPI logic, the RMII dividers, so the
       references stop low
   * - SPI transfer reset
     - ``spi_cs_n`` high
     - 100 ns between transfers
     - the SPI shift logic only

``rst_n`` takes effect at once and is released in step with ``clk``. While
``rst_n`` is low the references stay low and no frame is received or sent.
The SPI accepts a transfer once its arm flag is set, at most 6 core cycles
after ``rst_n`` rises with ``spi_cs_n`` high, so start the first transfer
(``spi_cs_n`` fall) 100 ns or more after ``rst_n`` rises. A transfer that was
in progress when ``rst_n`` was pulsed is ignored to its end, and nothing is
written by it. Reset the chip after the memory test, because the SRAMs then
hold test patterns.

Clock
-----

.. list-table:: ``clk`` at the pin (Lippe-IRT specification, section "Clocks, resets and modes")
   :header-rows: 1

   * - Figure
     - Value
   * - Frequency
     - 100 MHz in operation and memory test, 25 MHz or less for scan shift
   * - Duty cycle
     - 45% to 55%
   * - Edge (10% to 90%)
     - 0.12 ns to 1.2 ns, the same at the RMII and SPI pins
   * - Jitter and board skew
     - within the 0.3 ns setup uncertainty of the chip's timing

Slower edges eat into the transmit and cycle-sync budgets, because the input
pads pass a falling edge up to 1.2 ns later than a rising one, and the
transmit and cycle-sync registers are clocked on the falling edge of ``clk``.

RMII
----

Each port connects to one PHY in RMII mode with the reference clock supplied
by the chip.

.. list-table::
   :header-rows: 1

   * - Lippe-IRT pin
     - Pad cell
     - PHY pin
     - Notes
   * - ``pN_ref_clk``
     - sg13g2_IOPadOut30mA, output
     - REF_CLK (input)
     - 50 MHz, in phase on all four ports, low while ``rst_n`` is low
   * - ``pN_txd[1:0]``, ``pN_tx_en``
     - sg13g2_IOPadOut30mA, output
     - TXD[1:0], TX_EN
     - the PHY samples them on the rising edge of REF_CLK
   * - ``pN_rxd[1:0]``, ``pN_crs_dv``, ``pN_rx_er``
     - sg13g2_IOPadIn, input
     - RXD[1:0], CRS_DV, RX_ER
     - the PHY drives them from the rising edge of REF_CLK

Each reference leaves through an output-only pad into the board load of
10 pF. The chip captures the receive dibits with ``pN_rx_clk``, a clock taken
from the core side of the reference pad, so the reference is not read back
through its pin. The output pad's delay and the board's flight time of the
reference are therefore no longer common to the capture clock and the data:
they add to the data's arrival at the capture registers. The receive budget is
set against the reference at the chip's pin. Everything between that pin and
the data's return to the chip must fit in it, which is the reference's flight
to the PHY, the PHY's clock-to-out and the data's flight back.

.. list-table:: RMII limits at the chip's pins, against the rising edge of ``pN_ref_clk`` at its pin
   :header-rows: 1

   * - Figure
     - Limit
   * - Receive data, from the reference edge at the chip's pin to the data at the chip's pins
     - at least 2 ns, at most 13 ns
   * - Transmit data change after the reference edge
     - at least 2 ns and at most 7 ns (output delay -2 ns and 13 ns of the
       20 ns period), so that the PHY sees it settled at its REF_CLK edge
   * - Load on every reference, transmit and receive line
     - 10 pF or less

Route each port's reference and its transmit and receive lines as one group,
and keep the reference's flight to the PHY short, because it counts against
the 13 ns of receive data.

The budget of the reference scheme below is entered from the sign-off of
release 2.0, run so-08, in ``func`` (``bist`` gives the same figures). Each
slack is the margin to the constraint named in the row; no figure of runs
before so-04 applies, since those read the reference back through a
bidirectional pad.

.. list-table:: RMII budget at the pins, release 2.0 (run so-08, sign-off timing)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - Receive setup slack at the capture register, input delay 13 ns
     - +2.709 ns
     - +3.978 ns
     - +4.562 ns
   * - Receive hold slack at the capture register, input delay 2 ns
     - +3.892 ns
     - +3.140 ns
     - +2.869 ns
   * - Receive hand-over from ``pN_rx_clk`` to ``core_clk``, setup and hold
     - +12.600 ns, +4.665 ns
     - +15.328 ns, +2.877 ns
     - +16.859 ns, +1.887 ns
   * - Transmit data change after the reference edge at the pins, in the
       PHY's window of 2 ns to 7 ns: earliest and latest
     - 2.482 ns and 6.300 ns (margins +0.482 and +0.700)
     - 3.023 ns and 6.395 ns (+1.023 and +0.605)
     - 3.341 ns and 6.408 ns (+1.341 and +0.592)
   * - Cycle-sync change after the ``p0_ref_clk`` edge, within 0 ns to
       12 ns: earliest and latest
     - 2.253 ns and 6.375 ns
     - 2.884 ns and 6.354 ns
     - 3.248 ns and 6.332 ns

SPI host
--------

The host interface is an SPI mode 0 slave (Lippe-IRT specification, section
"Host interface"). The host takes 45% of the SCK period on each side.

.. list-table:: SPI timing at the chip's pins, at 20 MHz
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SCK frequency
     - 20 MHz or less
     - limit
   * - ``spi_mosi`` and ``spi_cs_n`` valid before the SCK rise
     - 2.5 ns or more
     - limit (45% of 50 ns after the SCK fall)
   * - ``spi_mosi`` and ``spi_cs_n`` change
     - from the SCK fall to 22.5 ns after it
     - limit
   * - ``spi_miso`` change after the SCK rise
     - 2.40 ns to 6.62 ns, to be sampled on the next SCK rise
     - derived
   * - ``spi_cs_n`` fall before the first SCK rise, and rise after the last
     - 25 ns or more each
     - limit
   * - ``spi_cs_n`` high between transfers
     - 100 ns or more
     - limit
   * - Read dummy byte
     - 8 SCK periods between address and data; ignore ``spi_miso`` during it
     - limit

Your host's hold time on ``spi_miso`` must be below 2.40 ns less the board
delay, because ``spi_miso`` for the next bit changes on the same SCK rise at
which your host samples the current one.

Cycle-sync and timestamp pins
-----------------------------

``sync_cycle`` is high for one 20 ns reference period at each cycle start, and
``sync_red`` is high during the red phase. Sample them on the rising edge of
``p0_ref_clk``, against which they are timed. They are launched by
falling-edge registers and must change between 0 ns and 12 ns after the
reference edge at the pins, so your device has 8 ns of setup before the next
edge (output delay 8 ns, Lippe-IRT specification, section "Cycle-sync
outputs"). The measured window of the release run is in the RMII budget
table above.

``ts_latch[1:0]`` are asynchronous. A rising edge copies the chip's time into
``TS_LATCHn`` after a two-register synchronizer, up to 30 ns later. Keep each
input high and low for at least 30 ns, so that every edge is seen.

Memory test
-----------

1. Hold ``test_mode`` and ``scan_en`` at 0 and run ``clk`` at 100 MHz.
2. Raise ``bist_en``. The chip stops all traffic and holds its functional logic
   in reset for the whole test.
3. Wait for ``bist_done``. It rises at the 41,130th ``clk`` edge, counting as
   the first the edge that first takes ``bist_en`` at 1 (411 us), whatever the
   result (Lippe-IRT specification, section Modes).
4. Read ``bist_fail``: 0 means that all eight SRAMs passed. Both outputs hold
   until you lower ``bist_en``.
5. Lower ``bist_en`` and reset the chip before you use it again.

Scan test
---------

.. list-table:: Scan chains (final netlist of run so-13)
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Registers
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 4,078
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 4,078
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 4,078
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 4,078

To enter scan test, set ``test_mode`` to 1 and hold ``bist_en`` at 0. Shift
with ``scan_en`` at 1 and ``clk`` at 25 MHz or less, and capture with
``scan_en`` at 0. In test mode the asynchronous resets are bypassed, the clock
gates are held open, and the SPI and RMII capture registers are clocked by
``clk``. The tester drives inputs 4 ns to 6 ns after the ``clk`` edge at the
pins and strobes outputs 8 ns before the next edge. The chain lengths change
with the reference scheme, so take them from the scan chain report of the
release database. Make capture patterns from the netlist of the release you
test: release 1.1 keeps the chains of release 1.0, but the lowest bit of each
event counter captures differently where a clear meets a count, and release
2.0, 2.1, 2.2 and 2.3 are each laid out afresh, so their chains and their
order are their own. ``READ_CLEAR`` is a scan register like every other from
release 2.1 on.

In normal operation tie ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and
``bist_en`` low, and leave ``scan_out[3:0]``, ``bist_done`` and ``bist_fail``
open or route them to a test connector.

Known limits of behaviour
-------------------------

- A receive lane stores no express frame while it holds a preemptable frame
  between fragments, and such a frame leaves ``RX_STAMP`` unchanged
  (Lippe-IRT interface, section "Register map").
- With ``READ_CLEAR`` at 0, and on releases before 2.1, a read of a counter
  followed by a clear removes every count made between the read and the
  clear. With back-to-back transfers at 20 MHz that window is about 5.3 us
  (530 core cycles), longer at a slower SCK. Releases 1.1 and 2.0 keep the
  count of the clear's own cycle, which release 1.0 lost, and differ from it
  by that one cycle alone. Release 2.1 adds clear-on-read: set ``READ_CLEAR``
  and read each counter within its interval (Lippe-IRT specification, section
  "Counter reads (release 2.1)"). Writing 1 to the bit and reading it back
  tells release 2.1 from the earlier ones; write reserved bits as 0.
- A host write to a schedule entry that the schedule engine reads in the same
  cycle waits up to 2 cycles, and the engine reads the old entry.
- Change ``HOST_CELLS`` only while ``switch_en`` is 0.
- The address table holds 32 addresses, and when it is full the oldest entry
  is replaced.
- The chip must be reset after the memory test.
