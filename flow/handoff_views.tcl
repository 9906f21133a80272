# Hand-off views that the back end does not write

source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
file mkdir $handoff_dir $work_dir

# Read the final DEF, at the slow corner for the netlist and at the constraints' own corner for them
# The DEF is the final database's own copy, written with it, and any OpenROAD build reads it.
if {$step eq "sdc"} {
  set corner $::env(HANDOFF_CORNER)
} else {
  set corner slow
}
read_kit_corners $corner
read_def $::env(HANDOFF_DEF)
log_step "read $::env(HANDOFF_DEF) at corner $corner"

if {$step eq "netlist"} {
  # Write the netlist with supply pins, without the cells that have no function, as final.v leaves them out
  set physical_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells {*}$decap_cells]
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/lippe_irt_pg.v
  log_step "wrote $handoff_dir/lippe_irt_pg.v"
} elseif {$step eq "sdc"} {
  # Write one mode's constraints for one corner
  # The forwarded references' source latency is fixed at this corner's arrivals, so each corner gets a file
  # of its own, and the arrivals come from the SPEF that is delivered beside it for that corner.
  set mode $::env(HANDOFF_MODE)
  set ::env(LAYOUT_SDC) constraints/$mode.sdc
  read_constraints_built 1
  read_spef $::env(HANDOFF_SPEF)
  set_forwarded_latency
  write_sdc $handoff_dir/lippe_irt_${mode}_$corner.sdc
  log_step "wrote $handoff_dir/lippe_irt_${mode}_$corner.sdc"
} else {
  error "unknown hand-off step $step"
}
