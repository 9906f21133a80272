# Hand-off timing of one mode and corner

# Read the kit's Liberty of the corner and the delivered netlist
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
puts "handoff_timing: linked $::env(TIMING_NETLIST)"

# Read the delivered constraints, then the parasitics
# A load that the constraints set after the parasitics would be timed wrongly until they are read again.
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
puts "handoff_timing: read $::env(TIMING_SDC) and $::env(TIMING_SPEF)"

# Time recovery, removal and clock gating checks too, as the sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Report the worst paths, then the worst slack in ns
report_checks -path_delay max -group_path_count 3 -digits 3 > setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > hold.rpt
puts "handoff_timing: setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "handoff_timing: hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
