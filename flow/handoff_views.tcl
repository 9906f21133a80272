# Hand-off views that the back end does not write

source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
file mkdir $handoff_dir $work_dir

# Read the final DEF at the slow corner
# The DEF is the final database's own copy, written with it, and any OpenROAD build reads it.
read_kit_corners slow
read_def $::env(HANDOFF_DEF)
log_step "read $::env(HANDOFF_DEF)"

if {$step eq "netlist"} {
  # Write the netlist with supply pins, without the cells that have no function, as final.v leaves them out
  set physical_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells {*}$decap_cells]
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/lippe_irt_pg.v
  log_step "wrote $handoff_dir/lippe_irt_pg.v"
} elseif {$step eq "sdc"} {
  # Write one mode's constraints as the back end writes those of func for the views
  # The forwarded references' source latency comes from the extracted wires, so the
  # constraints are read and the wires extracted exactly as flow/views.tcl does it.
  set mode $::env(HANDOFF_MODE)
  set ::env(LAYOUT_SDC) constraints/$mode.sdc
  read_constraints_built 1
  extract_for_timing $work_dir/lippe_irt_$mode.spef
  set_forwarded_latency
  write_sdc $handoff_dir/lippe_irt_$mode.sdc
  file delete $work_dir/lippe_irt_$mode.spef
  log_step "wrote $handoff_dir/lippe_irt_$mode.sdc"
} else {
  error "unknown hand-off step $step"
}
