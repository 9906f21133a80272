# Clocks

# Core clock from its pad
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 10.0
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

if {$sdc_mode ne "shift"} {

  # Forwarded RMII references, on their own pads
  # The dividers leave reset together, so the four references are in phase. Each clock is defined on its
  # output port, where the timer traces its latency from clk through the divider, the delay and the pad, and
  # where the PHY sees its edge.
  foreach port {0 1 2 3} {
    create_generated_clock -name p${port}_ref_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
      [get_ports p${port}_ref_clk]
  }

  # Receive capture clocks, taken from the core side of each reference
  # The capture registers of a port are clocked behind the reference's delay and a second one, ahead of the
  # pad, through the clock mux that gives them clk in test mode. The layout creates these clocks only once the
  # clock tree is built. Before that the tree builder takes each capture tree for a branch of its divider and
  # clocks the divider about 1 ns early to balance it, which moves the reference against the transmit data.
  if {![info exists ::clock_tree_built] || $::clock_tree_built} {
    foreach port {0 1 2 3} {
      create_generated_clock -name p${port}_rx_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
        [get_pins u_core.u_rmii_clock${port}.u_rx_clock.u_cell/X]
    }
  }

  # Host SPI clock, 20 MHz at most
  create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
}

# Uncertainty of every clock
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Duty cycle of clk
# The falling edge of clk lies between 45% and 55% of the period, so every path between a rising and a falling
# edge of core_clk loses 5% of the period on top of the uncertainty. That includes the falling-edge transmit
# registers against the references, which follow the rising edge.
set duty_setup [expr {0.3 + 0.05 * $core_period}]
set duty_hold [expr {0.05 + 0.05 * $core_period}]
set_clock_uncertainty -setup $duty_setup -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
set_clock_uncertainty -hold $duty_hold -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
set_clock_uncertainty -setup $duty_setup -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
set_clock_uncertainty -hold $duty_hold -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
if {$sdc_mode ne "shift"} {
  foreach port {0 1 2 3} {
    set_clock_uncertainty -setup $duty_setup -fall_from [get_clocks core_clk] -rise_to [get_clocks p${port}_ref_clk]
    set_clock_uncertainty -hold $duty_hold -fall_from [get_clocks core_clk] -rise_to [get_clocks p${port}_ref_clk]
  }
}

# On-chip variation, 5% early and late on cells and wires of clock and data paths
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
