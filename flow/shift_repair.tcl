# Setup repair in scan shift

source [file join [file dirname [info script]] corners.tcl]

# Open the global routes at the slow corner in shift mode
# The earlier stages repair against the functional constraints, where test_mode is 0. The reset
# bypass that the tester drives in shift crosses the die twice before it reaches the falling-edge
# transmit registers, which capture it half a 40 ns period later, and it missed that by 0.23 ns.
# The stage comes before the global-route stage, whose two-corner repair then mends what this one
# costs the functional paths: done after it, it took the functional reset's recovery 2.3 ns short.
set ::env(LAYOUT_SDC) constraints/shift.sdc
open_corners 10_decap {slow} 1

# Route globally again, as the global-route stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
log_slack "global routes, shift"

# Repair setup, keeping hold
log_step "repair setup in shift"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Route the changes
global_route
estimate_parasitics -global_routing
log_slack "repaired in shift"

global_connect
check_supply_pins
save_stage 10_shift
