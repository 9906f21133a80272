# Routed timing report

source [file join [file dirname [info script]] corners.tcl]

# Time one mode at one corner per session, as sign-off does
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set ::env(LAYOUT_SDC) constraints/$mode.sdc
open_corners final [list $corner] 1

# Extract the routed wires
log_step "extract parasitics"
extract_for_timing $build_dir/reports/route_${mode}_${corner}.spef
file delete $build_dir/reports/route_${mode}_${corner}.spef
if {$mode ne "shift"} {
  set_forwarded_latency
}

set report_file $build_dir/reports/route_timing_${mode}_${corner}.txt
set report [open $report_file w]
puts $report "Routed design, mode $mode, corner $corner, extracted parasitics"
puts $report "Derates $derate_early early and $derate_late late, setup uncertainty $setup_uncertainty ns"
close $report
log_step "write $report_file"

# Report slack per kind of check and group
report_worst_slack -max -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $report_file
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -digits 3 -fields {slew cap fanout} >> $report_file

# Report the receive pins against the reference at its output port
if {$mode ne "shift"} {
  set receive [get_ports {p*_rxd* p*_crs_dv p*_rx_er}]
  report_checks -from $receive -path_delay max -group_path_count 4 -format end -digits 3 >> $report_file
  report_checks -from $receive -path_delay min -group_path_count 4 -format end -digits 3 >> $report_file
}

# Report the tree: latency from the clk pad and skew
report_clock_latency -digits 3 >> $report_file
report_clock_skew -digits 3 >> $report_file

# List slew, load and fanout misses, leaving out the pads' board pins
# The board's 10 pF lies beyond the pads' Liberty limits though inside their tables.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set pad_lines 0
set report [open $report_file a]
foreach line [split $text "\n"] {
  if {[string match "u_pad_*" $line]} {
    incr pad_lines
  } elseif {$line ne ""} {
    puts $report $line
  }
}
puts $report "($pad_lines misses on pad pins left out)"
close $report

# Check the transmit window at each PHY by hand
# This checks the timer's view of the transmit pins, whose reference latency the flow sets itself: the
# pins are compared with the reference's own arrival at its port. Both are data arrivals from core_clk,
# the reference from the rising edge at its divider and the data from the falling edge after it.
# The PHY samples at the reference's next rising edge 20 ns later, with 13 ns of setup and 2 ns of hold,
# so the data must change between 2 and 7 ns after the reference edge at the pins.
proc worst_arrival {port side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [get_ports $port] arrival_${side}_$edge]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "no arrival at $port"
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

set window_setup_uncertainty [expr {0.3 + 0.05 * 10.0}]
set window_hold_uncertainty [expr {0.05 + 0.05 * 10.0}]
if {$mode ne "shift"} {
  set report [open $report_file a]
  puts $report "\nTransmit window at the PHY pins, by hand (ns; data change after the reference edge)"
  puts $report [format "%-12s %8s %8s %8s %8s %8s %8s" port ref_min ref_max data_min data_max setup hold]
  foreach port {0 1 2 3} {
    set reference_min [get_property [get_ports p${port}_ref_clk] arrival_min_rise]
    set reference_max [get_property [get_ports p${port}_ref_clk] arrival_max_rise]
    foreach pin [list p${port}_txd\[0\] p${port}_txd\[1\] p${port}_tx_en] {
      set data_min [worst_arrival $pin min]
      set data_max [worst_arrival $pin max]
      set setup [expr {7.0 - $window_setup_uncertainty - ($data_max - $reference_min)}]
      set hold [expr {($data_min - $reference_max) - 2.0 - $window_hold_uncertainty}]
      puts $report [format "%-12s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $pin \
        $reference_min $reference_max $data_min $data_max $setup $hold]
    }
  }
  close $report
}
