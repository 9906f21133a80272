# Host interface, cycle-sync outputs and timestamp inputs

# SPI data, which the host launches on the SCK fall and the chip samples on the next rise, with 45% of SCK outside
set spi_outside [expr {0.45 * 50.0}]
set_input_delay -clock spi_sck -clock_fall -max $spi_outside [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_mosi]

# SPI chip select, which falls at least 25 ns before the first SCK rise
# Its fall releases the transfer reset, so this delay times that release as recovery at the first SCK rise.
set_input_delay -clock spi_sck -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_cs_n]

# SPI read data, launched on the SCK rise for the host's next rise
set_output_delay -clock spi_sck -max $spi_outside [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Bound the SPI word and its toggle into the core to one core period. The core reads the word only after the toggle has passed two registers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Drop hold between the unrelated SPI and core clocks. The bound above stays
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# Bound the acknowledge toggle, the read word and the transfer reset into the SPI registers to one core period. The word is held from the acknowledge until the SCK rise after the dummy byte
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Drop hold between the unrelated core and SPI clocks. The bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# Bound the arm flag's release of the transfer reset to 5 ns from its core edge to the first SCK rise, clock latencies included
# A first transfer whose spi_cs_n falls before the flag rises leaves reset with the flag, and the specification lets its first
# SCK rise come 5 ns after that edge (section Resets). Only the bit counter and the shift register take a new value at that
# rise. The functional reset's release needs no such bound, because the flag that it clears holds the transfer reset for
# three more core edges, and the release by spi_cs_n is timed against SCK by the input delay above.
set_max_delay 5.0 -from [get_cells u_core.u_spi_slave.armed*] \
  -to [get_cells {u_core.u_spi_slave.bit_count* u_core.u_spi_slave.shift_in*}]

# Bound spi_cs_n into the core's arm synchronizer to its lead and one core period
set_max_delay 35.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
# Drop hold of spi_cs_n into the core's arm synchronizer. Its hold against SCK stays
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Cycle-sync outputs, 8 ns against the 50 MHz reference, which leaves the chip as p0_ref_clk
# P below is a core rising edge at which the dividers rise, as in the RMII constraints.
set sync_outputs [get_ports {sync_cycle sync_red}]
set_output_delay -clock [get_clocks p0_ref_clk] -max 8.0 $sync_outputs
set_output_delay -clock [get_clocks p0_ref_clk] -min 0.0 $sync_outputs

# Launch the sync outputs at the falling edge P+5 for the reference edge P+20, because they load only after a phase edge (a_sync_phase in cycle_timer)
set_multicycle_path 2 -setup -start -fall_from [get_clocks core_clk] -to $sync_outputs
# Check sync output hold at the falling edge P+25 against the reference edge P+20 (a_sync_phase in cycle_timer)
set_multicycle_path 1 -hold -start -fall_from [get_clocks core_clk] -to $sync_outputs

# Interrupt, which the host takes as a level, so the pin only has to settle within the core cycle that set it
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]

# Clock the asynchronous timestamp inputs only so that the timer counts their paths as constrained
set_input_delay -clock core_clk 0.0 [get_ports {ts_latch[*]}]

# Bound the asynchronous timestamp inputs to their synchronizers to one core period, in place of the clock's check
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {ts_latch[*]}]
# Drop hold of the asynchronous timestamp inputs, which pass two registers
set_false_path -hold -from [get_ports {ts_latch[*]}]
