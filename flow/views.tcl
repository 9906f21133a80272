# Hand-off views

source [file join [file dirname [info script]] corners.tcl]

# Leave the input drivers out of the views, so that each arc starts at the pin
# A parent gives its own drivers; a driver kept here would be counted twice.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Write one corner per session, so that no view mixes the corners' delays
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
open_corners final [list $corner] 1

# Extract the routed wires and write them
log_step "extract parasitics"
extract_for_timing $view_dir/lippe_irt_$corner.spef
set_forwarded_latency

# Write the timing model of the chip
log_step "write $view_dir/lippe_irt_$corner.lib"
write_timing_model -scene $corner -library_name lippe_irt_$corner $view_dir/lippe_irt_$corner.lib

# Write the abstract and the netlist once
# The hand-off writes the constraints, one file for each mode and corner, because they hold a corner's reference latency.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lippe_irt.lef
  file copy -force $build_dir/final.v $view_dir/lippe_irt.v
  log_step "wrote $view_dir/lippe_irt.lef and lippe_irt.v"
}
