# Back-end corners and reports

source [file join [file dirname [info script]] lib.tcl]

# Fast corner views, in the order of the slow ones
set fast_libs [list \
  $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Typical corner views, for the hand-off's constraints at that corner
set typ_libs [list \
  $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $kit_sram/lib/${master}_typ_1p20V_25C.lib
}

# Clock tree
# Liberty limits every pin, clock pins too, to a fanout of 8.
set clock_fanout 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set capture_tree_cell sg13g2_buf_8
set scan_load_cell sg13g2_buf_1

# Transmit window
# The forwarded reference leaves through three delay cells, and the transmit data needs one more
# delay cell in front of each pad to sit in the middle of the PHY's window at both corners.
set tx_window_cell sg13g2_dlygate4sd1_1

# Timing repair margins
# The SRAMs' address and control pins need up to 0.85 ns of hold at the slow corner, and
# 0.03 ns of margin left nothing at sign-off, so hold is repaired to 0.1 ns at every end.
set setup_margin 0.1
set hold_margin 0.1
# Hold at the fast corner lost 55 ps from the global routes to the extracted wires (SRAM data pins),
# so repair on global routes aims 50 ps further.
set route_hold_margin 0.15
# Paths into the capture registers are repaired in a stage of their own at the slow corner,
# to 0.35 ns. The functional reset's release at those registers must come after the capture clock,
# which arrives about 3.5 ns after core_clk there. A fixed chain of eight delay cells (5.8 ns) once
# gave that on top of the reset tree, and left the recovery check 0.31 ns. The chain now takes one
# delay cell (about 0.72 ns at the slow corner) for each part of the removal check's miss, and none
# where the reset tree already meets it.
set reference_hold_margin 0.35
set reset_delay_cell sg13g2_dlygate4sd3_1
set reset_delay_stage_ns 0.72

# Decap
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.60

# Fill cells, which must not include decap because of rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Antenna repair
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Read the kit with one or more corners, the slow one first
proc read_kit_corners {corners} {
  global tech_lef cell_lefs slow_libs typ_libs fast_libs
  set ::loaded_corners $corners
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a saved stage at both corners, with propagated clocks once the tree is in
proc open_corners {name {corners {slow fast}} {propagated 1}} {
  global build_dir
  log_step "open $name at corners $corners"
  read_kit_corners $corners
  read_db $build_dir/$name.odb
  read_constraints_built $propagated
  protect_delay_cells
}

# Keep the reference delay cells, the transmit delay cells and their nets from repair
# The resizer takes them for plain buffers and would remove them, and the mark is not kept in the database.
proc protect_delay_cells {} {
  set cells [get_cells -quiet -hierarchical *_delay.u_stage*]
  if {[llength $cells] == 0} {
    error "no reference delay cells found"
  }
  set window_cells [get_cells -quiet tx_window_*]
  set cells [concat $cells [get_cells -quiet reference_reset_*]]
  set cells [concat $cells $window_cells]
  set_dont_touch $cells
  foreach cell $cells {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }

  # Keep repair off the transmit data nets too, back through buffers to the register
  # A two-corner session times the references' latency of one corner at both, and its hold repair
  # then pads these nets for a fast-corner miss that is not there. The window cells set the delay.
  foreach cell $window_cells {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    while {$net ne ""} {
      set_dont_touch $net
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [get_property $driver ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
  }
  log_step "[llength $cells] delay cells kept from repair, [llength $window_cells] of them on transmit pins"
}

# Read the constraints, and after the tree propagate every clock
proc read_constraints_built {propagated} {
  set ::clock_tree_built $propagated
  read_constraints
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# Give each forwarded reference the latency from clk to its own port, once parasitics are in
# On the reference's output port the timer finds its late source latency but no early one
# (STA-1062), and then times the transmit pins against no latency at all. The divider's path to the
# port is timed as data, so its arrivals are set as the reference's source latency, edge by edge;
# the falling edge leaves its divider at the core edge 10 ns later. Sign-off's timer traces the same
# path through the pad and reads the same figures. A latency holds for every corner, so this serves
# only a session with one corner loaded.
proc set_forwarded_latency {} {
  if {[llength $::loaded_corners] != 1} {
    error "forwarded clock latency set with several corners loaded"
  }
  foreach clock [get_clocks -quiet p*_ref_clk] {
    set port [get_ports [get_name $clock]]
    set latencies {}
    foreach side {min max} early_late {early late} {
      foreach edge {rise fall} offset {0.0 10.0} {
        set path [find_timing_paths -to $port -path_delay ${side}_$edge]
        if {[llength $path] != 1} {
          error "no path from the divider to [get_name $port]"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set latency [expr {$arrival - $offset}]
        set_clock_latency -source -$early_late -$edge $latency $clock
        lappend latencies [format %.3f $latency]
      }
    }
    log_step "[get_name $clock] source latency $latencies ns (early rise and fall, late rise and fall)"
  }
}

# Append the worst paths and the limit misses at each corner to a report
proc report_corners {file title {corners {slow fast}}} {
  set report [open $file a]
  puts $report "\n$title"
  close $report
  foreach corner $corners {
    set report [open $file a]
    puts $report "\nCorner $corner"
    close $report
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner >> $file
  }
}

# Print the worst setup and hold slack over the loaded corners
proc log_slack {label} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
  log_step "$label: setup WNS $setup ns, TNS $tns ns, hold WNS $hold ns"
}

# Count the markers in a report of the router's checker
proc count_route_markers {file} {
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Return the row area and the area of the cells in the rows, decap and fill cells left out
proc row_areas {} {
  global decap_cells fill_cells
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
  }
  set used 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[lsearch -exact $decap_cells [$master getName]] >= 0} {
      set decap [expr {$decap + $area}]
    } elseif {[lsearch -exact $fill_cells [$master getName]] < 0} {
      set used [expr {$used + $area}]
    }
  }
  return [list $row_area $used $decap]
}

# Extract the routed wires for the timer, through a SPEF file
proc extract_for_timing {spef} {
  global kit_platform
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

