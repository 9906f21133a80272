# Repair and detailed placement

source [file join [file dirname [info script]] lib.tcl]
open_stage 7_spares

set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the scan enable and reset trees by location
foreach net [wide_control_nets] {
  rebuild_buffer_tree $net
}
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
log_step "repair design"
repair_design

# Legalize
log_step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect
check_supply_pins

# Check the constraints again now that the chains and spares are in
check_constrained

save_stage 8_placed

# Write the placed netlist without bond pads and pad fillers, which have no function
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/8_placed.v
