# Detailed route

source [file join [file dirname [info script]] corners.tcl]
open_corners 12_reference {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, stopping a run that does not converge within 64 iterations
# The route is deterministic at a fixed thread count and seed.
log_step "detailed route"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
log_step "router violations: [count_route_markers $build_dir/reports/route_drc.rpt]"
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna_route.txt]
log_step "nets over the antenna rules: $antenna_nets"

save_stage 13_route
