# RMII ports

# P below is a core rising edge at which the dividers rise, and rmii_phase is 1 in the core cycle that ends at P.
foreach port {0 1 2 3} {
  set reference [get_clocks p${port}_ref_clk]
  set capture [get_clocks -quiet p${port}_rx_clk]
  set receive [get_ports [list p${port}_rxd[*] p${port}_crs_dv p${port}_rx_er]]
  set transmit [get_ports [list p${port}_txd[*] p${port}_tx_en]]

  # Receive, launched by the PHY on the reference edge at its pin and captured by the port's capture clock
  set_input_delay -clock $reference -max 13.0 $receive
  set_input_delay -clock $reference -min 2.0 $receive

  # Give the reference pin an output delay against its master clock, so that the timer does not list it as an
  # unconstrained endpoint. As a clock source it ends no data path, and the transmit pins are checked against it.
  set_output_delay -clock [get_clocks core_clk] 0.0 [get_ports p${port}_ref_clk]

  # Transmit, sampled by the PHY on the reference edge at its pin
  set_output_delay -clock $reference -max 13.0 $transmit
  set_output_delay -clock $reference -min -2.0 $transmit

  # Take each capture at core edge P+20, never at P+10, because the hand-over registers load only at phase edges (a_handover_phase in rmii_rx)
  # The capture clock is missing only in the layout's stages before the clock tree.
  if {[llength $capture] == 1} {
    set_multicycle_path 2 -setup -end -from $capture -to [get_clocks core_clk]
    # Keep the hold check of the hand-over at the edge that launched the capture (a_handover_phase in rmii_rx)
    set_multicycle_path 1 -hold -end -from $capture -to [get_clocks core_clk]
  }

  # Launch transmit data at the falling edge P+5 for the reference edge P+20, because the pin registers load only after a phase edge (a_transmit_phase in rmii_tx)
  set_multicycle_path 2 -setup -start -fall_from [get_clocks core_clk] -to $transmit
  # Check transmit hold at the falling edge P+25 against the reference edge P+20 (a_transmit_phase in rmii_tx)
  set_multicycle_path 1 -hold -start -fall_from [get_clocks core_clk] -to $transmit
}
