# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]
open_corners 8_placed {slow fast} 0

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
log_slack "placed, ideal clocks"

# Buffer each divider's scan load
# The chains are stitched by location, and one divider's next register stood 530 um away. Its wire on the
# reference net slowed that reference by 0.4 ns at the slow corner and closed the port's transmit window.
foreach port {0 1 2 3} {
  set divider [get_cells u_core.u_rmii_clock${port}.divider*]
  set net [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == output"]]
  set scan_loads [get_pins -of_objects $net -filter "direction == input && name == SCD"]
  if {[llength $scan_loads] != 1} {
    error "divider of port $port drives [llength $scan_loads] scan inputs"
  }
  set location [lmap value [lrange [[[ord::get_db_block] findInst [get_full_name $divider]] getLocation] 0 1] {to_um $value}]
  insert_buffer -buffer_cell $scan_load_cell -load_pins $scan_loads -location $location \
    -buffer_name divider_scan_$port -net_name divider_scan_$port
}

# Build the tree from the clk pad, with each port's capture branch taken off its reference
# The tree builder traces through the divider and the delay cells, counts the capture registers as sinks
# of the core tree, and clocks the divider over 1 ns early to balance them. That moves the forwarded
# reference against the transmit data, so the branch is joined again only after the tree is built.
set capture_inputs {}
foreach port {0 1 2 3} {
  set input [[[ord::get_db_block] findInst u_core.u_rmii_clock${port}.u_rx_delay.u_stage1] findITerm A]
  set net [$input getNet]
  $net setDoNotTouch 0
  [$input getInst] setDoNotTouch 0
  lappend capture_inputs $input $net
  $input disconnect
}
log_step "clock tree"
clock_tree_synthesis -sink_clustering_size $clock_fanout -buf_list $clock_buffers
foreach {input net} $capture_inputs {
  $input connect $net
}

# Read the constraints again, now against the built tree
read_constraints_built 1

# Buffer each port's capture clock
# The capture clocks exist only from here on, so the tree builder left the few capture registers on their
# clock mux, and sign-off wants a buffered tree on every clock.
foreach port {0 1 2 3} {
  set net [get_nets -of_objects [get_pins u_core.u_rmii_clock${port}.u_rx_clock.u_cell/X]]
  insert_buffer -buffer_cell $capture_tree_cell -net $net -buffer_name capture_tree_$port -net_name capture_tree_$port
}
estimate_parasitics -placement
log_slack "after the tree"

# Delay the transmit data to the middle of the PHY's window
# A two-corner session cannot time these pins against the forwarded references, so the delay is set
# by hand from the window check of the routed report, which times one corner per session.
foreach pad [get_cells {u_pad_p*_txd_* u_pad_p*_tx_en}] {
  set name [get_full_name $pad]
  insert_buffer -buffer_cell $tx_window_cell -load_pins [get_pins $name/c2p] \
    -buffer_name tx_window_$name -net_name tx_window_$name
}
protect_delay_cells
detailed_placement

# Repair slew and load, then setup and hold at both corners
log_step "repair design"
repair_design
log_step "repair setup"
repair_timing -setup -setup_margin $setup_margin
log_step "repair hold"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
log_slack "repaired"

global_connect
check_supply_pins
save_stage 9_cts

# Write the slack and the tree after repair
set report_file $build_dir/reports/cts_timing.txt
file delete $report_file
report_corners $report_file "Clock tree, repaired, estimated parasitics"
report_clock_latency -digits 3 >> $report_file
report_clock_skew -digits 3 >> $report_file
