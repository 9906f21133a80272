# Hold repair against the forwarded references

source [file join [file dirname [info script]] corners.tcl]

# Open the global routes at the slow corner alone, where the references' latency can be set
# Paths into the capture registers (a scan hop, the functional reset's release) are timed right only
# with the references' latency, since the capture clock reaches them about 3.5 ns after clk at the slow
# corner. The two-corner stages cannot see them, and their setup repair undoes a hold repair made
# before it, so this stage comes after the global-route stage.
open_corners 11_global_route {slow} 1

# Route globally again, as the global-route stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
estimate_parasitics -global_routing
set_forwarded_latency
log_slack "global routes, references timed"

# Report what misses before the repair
set report_file $build_dir/reports/reference_hold.txt
file delete $report_file
report_checks -path_delay min -group_path_count 4 -format end -digits 3 >> $report_file
report_check_types -removal -digits 3 >> $report_file

# Delay the reset's release at each port's capture registers by what the removal check misses
# The capture clock reaches these registers through the divider, the reference delay and the capture
# delay, ahead of the reference pad, about 3.5 ns after core_clk at the slow corner, so the reset's
# release must reach them at least that much later. The reset tree to them may already give that:
# delay cells are added only for the worst removal slack of the port short of the margin at the slow
# corner, which this stage times. The fast corner is judged by the sign-off's timing of the routed design.
foreach port {0 1 2 3} {
  set pins [get_pins -hierarchical u_core.u_rmii_rx$port.capture_*/RESET_B]
  set slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  set stages [expr {$slack >= $reference_hold_margin ? 0 : int(ceil(($reference_hold_margin - $slack) / $reset_delay_stage_ns))}]
  log_step [format "port %d: reset removal slack %.3f ns at the capture registers, %d delay cells" $port $slack $stages]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $reset_delay_cell -load_pins $pins -load_pins_on_diff_nets \
      -buffer_name reference_reset_${port}_$stage -net_name reference_reset_${port}_$stage
  }
}
protect_delay_cells

# Repair hold and removal, keeping setup
log_step "repair hold against the references"
repair_timing -hold -hold_margin $reference_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Route the new buffers
global_route -verbose
estimate_parasitics -global_routing
set_forwarded_latency
log_slack "repaired"
report_checks -path_delay min -group_path_count 4 -format end -digits 3 >> $report_file
report_check_types -removal -digits 3 >> $report_file

global_connect
check_supply_pins
save_stage 12_reference
