# Global route and antenna repair

source [file join [file dirname [info script]] corners.tcl]
open_corners 10_shift {slow fast} 1

# Route signals and clocks on Metal2 to Metal5
# Metal2 carries the cells' pin access, so its capacity is cut most.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route without accepting congestion, so that overflow beyond the real tracks stops the stage
log_step "global route"
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
log_slack "global route"

# Repair what the routes cost
log_step "repair timing on global routes"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -verbose
estimate_parasitics -global_routing
log_slack "repaired on global routes"

# Repair antennas on the global routes
log_step "repair antennas"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna_global_route.txt]
log_step "nets over the antenna rules after repair: $antenna_nets"

global_connect
check_supply_pins
save_stage 11_global_route

# Write the slack after global routing per corner
set report_file $build_dir/reports/global_route_timing.txt
file delete $report_file
report_corners $report_file "Global route, estimated parasitics"
