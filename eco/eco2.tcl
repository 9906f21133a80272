# Metal-only change 2 on the routed release database

source [file join [file dirname [info script]] .. flow corners.tcl]

set start_db $::env(ECO_START)
source $::env(LAYOUT_TRIAL_HOOK)
# The kit's Liberty allows a fanout of 8 on every output
set max_fanout 8
set reroute_bound $::env(ECO_REROUTE_BOUND)

# Read the release database at the slow corner
log_step "open $start_db"
read_kit_corners {slow}
read_db $start_db
read_constraints_built 1
protect_delay_cells
set block [ord::get_db_block]

# Return the instance or net of a name, failing on none
proc must_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc must_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Return the net on a pin of an instance
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Return the driving pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Return the input pins on a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst masters what} {
  if {[lsearch -exact $masters [master_of $inst]] < 0} {
    error "$what: [$inst getName] is [master_of $inst], not one of $masters"
  }
}

# Return the register instances that a net reaches through combinational cells and clock gates
# Each end is named by its instance, with the clock gates' registers behind them.
proc reached_registers {net} {
  set ends {}
  set seen {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match *slgcp* [$master getName]]} {
        dict set ends [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

# Find the release's nets that the change joins
# The counters' clear is the register write strobe decoded with each counter's index. Synthesis drives
# all 20 counters' clears and clock gate enables from one buffer of the strobe, whose other branch goes
# to the writes of CONTROL, IRQ_STATUS, TIME_HI and CYCLE_BASE_HI. The change gives that buffer its own
# strobe, a read or a write as the mode bit selects. The read strobe is made from the same decode term.
set command_write [must_find_net {u_core.u_host_regs.command_write}]
set write_gate [must_find_inst {_069109_}]
expect_master $write_gate sg13g2_nor2_1 "write strobe"
set write_inverter [[driver_of [pin_net $write_gate A]] getInst]
expect_master $write_inverter sg13g2_inv_1 "write strobe"
if {[pin_net $write_inverter A] ne $command_write} {
  error "write strobe: [$write_inverter getName] does not invert command_write"
}
set decode_term [pin_net $write_gate B]
set write_strobe [pin_net $write_gate Y]
set counter_buffer [must_find_inst {rebuffer9827}]
expect_master $counter_buffer sg13g2_buf_2 "counter strobe"
if {[pin_net $counter_buffer A] ne $write_strobe} {
  error "counter strobe: [$counter_buffer getName] is not fed by [$write_strobe getName]"
}
set counter_strobe [pin_net $counter_buffer X]
set reached [reached_registers $counter_strobe]
set counter_bits [lsearch -all -inline $reached {u_core.u_host_regs.g_counter*value*}]
if {[llength $counter_bits] != 320 || [llength $reached] != 320} {
  error "counter strobe: [$counter_strobe getName] reaches [llength $reached] registers, [llength $counter_bits] of them counter bits, not the 320 counter bits alone"
}
log_step "counter strobe [$counter_strobe getName] reaches the 320 counter bits alone"

# The CONTROL register's bits are clocked through a clock gate that its write opens, and the read
# multiplexer selects CONTROL with one decode net, which the change also takes for the mode bit
# A spare register keeps its own leaf of the core clock, so the gate's enable selects its data.
set control_register [must_find_inst {u_core.u_host_regs.switch_en$_DFFE_PN0P_}]
set control_gate [[driver_of [pin_net [[driver_of [pin_net $control_register CLK]] getInst] A]] getInst]
expect_master $control_gate sg13g2_slgcp_1 "CONTROL clock gate"
set control_write [pin_net $control_gate GATE]
log_step "CONTROL is written through [$control_gate getName], enabled by [$control_write getName]"
set control_select [must_find_net {net9581}]
set select_users [lmap iterm [loads_of $control_select] {[$iterm getInst] getName}]
if {[llength $select_users] != 2} {
  error "CONTROL select: [$control_select getName] drives [llength $select_users] pins, not the two read bits"
}

# The read data's bit 3 is an OR of the decoded registers' bit 3 in front of the read multiplexer
set read_gate [must_find_inst {_081575_}]
expect_master $read_gate sg13g2_o21ai_1 "read bit 3"
set read_term [pin_net $read_gate A2]
set read_data [must_find_inst {u_core.u_host_regs.host_rdata[3]$_DFFE_PN0P_}]
if {[lsearch -exact [reached_registers [pin_net $read_gate Y]] [$read_data getName]] < 0} {
  error "read bit 3: [$read_gate getName] does not reach [$read_data getName]"
}

# Find a net of command_wdata[3] with room for one more load, through buffers alone
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [master_of $inst]]} {
      lappend copies {*}[buffered_copies [pin_net $inst X]]
    }
  }
  return $copies
}
set write_data_copies [buffered_copies [must_find_net {u_core.u_host_regs.command_wdata[3]}]]

# Time the release database at the slow corner before the change
extract_for_timing $build_dir/eco2_start_slow.spef
log_slack "before the change"

# Return the free spares of each group, leaving out the excluded ones
# A spare is free while every input but its clock is on its group's tie cells.
proc free_spares {excluded} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(sg13g2_\w+)$} [$inst getName] -> group master] || [dict exists $excluded [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"
          && ![string match "spare_*_tie_*" [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict set groups $group $master $inst
    }
  }
  return $groups
}

# Return free spares of the given masters from one group, the group nearest to a point, and take them
proc take_spares {masters point} {
  global groups
  set best ""
  set best_distance 1e9
  dict for {group cells} $groups {
    set found 1
    foreach master $masters {
      if {![dict exists $cells $master]} {
        set found 0
      }
    }
    if {!$found} {
      continue
    }
    set length [distance [centre [dict get $cells [lindex $masters 0]]] $point]
    if {$length < $best_distance} {
      set best $group
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "no group with free [join $masters { and }]"
  }
  set taken {}
  foreach master $masters {
    set inst [dict get $groups $best $master]
    dict unset groups $best $master
    set ::group_of([$inst getName]) $best
    lappend taken $inst
  }
  return $taken
}

# Return the middle of a list of points
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Return the net of a list with room for a load that lies nearest a point
proc nearest_with_room {nets point what} {
  global max_fanout
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set loads [loads_of $net]
    if {[llength $loads] >= $max_fanout} {
      continue
    }
    foreach iterm [concat [list [driver_of $net]] $loads] {
      set length [distance [centre [$iterm getInst]] $point]
      if {$length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }
  if {$best eq ""} {
    error "$what: every net drives $max_fanout pins"
  }
  return $best
}

# The reset of the mode register: a net of the reset tree that already resets a host register
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_host_regs.*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict set reset_nets [$net getName] $net
    }
  }
}
foreach net [list $command_write $decode_term $write_strobe $control_select $read_term $control_write] {
  if {[llength [loads_of $net]] >= $max_fanout} {
    error "[$net getName] already drives [llength [loads_of $net]] pins"
  }
}

# Move an input pin of a spare from its tie to a net
# Spares are kept from repair by a mark that is lifted while they are wired.
proc connect_input {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
}

proc connect_output {inst pin net} {
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  lappend ::changed_nets [$net getName]
}

# Move an input pin of a release cell to another net
proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::changed_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

# Return the routed length of a net in microns
proc wire_length {name} {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [to_um [$wire getLength]]}]
}

# Choose the spares, wire them and route the touched nets, in a trial that is taken back when the
# held wires shut in a spare's pin; that spare is then left out and the choice made again
set excluded {}
set attempt 0
while {1} {
  incr attempt
  set groups [free_spares $excluded]
  log_step "attempt $attempt: [dict size $groups] spare groups, [dict size $excluded] spares left out"
  layout_trial_begin

  # The strobe's multiplexer and the read strobe's gate sit by the counter strobe's buffer, the
  # read-back gate and its inverter by the read multiplexer, and the mode register with its hold
  # multiplexer between the CONTROL write's enable and its users.
  set strobe_point [middle [list [centre $write_gate] [centre $counter_buffer]]]
  lassign [take_spares {sg13g2_mux2_2 sg13g2_nor2_2} $strobe_point] strobe_mux read_strobe_gate
  set readback_point [middle [list [centre $read_gate] [centre [[driver_of $read_term] getInst]] [centre [[driver_of $control_select] getInst]]]]
  lassign [take_spares {sg13g2_a21oi_2 sg13g2_inv_4} $readback_point] readback_gate readback_inverter
  set mode_point [middle [list [centre [[driver_of $control_write] getInst]] [centre $strobe_mux] [centre $readback_gate]]]
  lassign [take_spares {sg13g2_dfrbpq_1 sg13g2_mux2_2} $mode_point] mode_register mode_mux
  set used_cells [lmap inst [list $strobe_mux $read_strobe_gate $readback_gate $readback_inverter $mode_register $mode_mux] {$inst getName}]
  foreach name $used_cells {
    log_step [format "spare %-28s group %3d at %s" $name $::group_of($name) [centre [must_find_inst $name]]]
  }
  set mode_reset [nearest_with_room [dict values $reset_nets] [centre $mode_register] "mode register reset"]
  set mode_data [nearest_with_room $write_data_copies [centre $mode_register] "mode register data"]

  # Wire the change
  # The mode register keeps its value through its group's multiplexer, which the CONTROL write selects.
  set changed_nets {}
  set mode [odb::dbNet_create $block eco2_read_clear]
  set mode_next [odb::dbNet_create $block eco2_read_clear_next]
  set read_strobe [odb::dbNet_create $block eco2_read_strobe]
  set selected_strobe [odb::dbNet_create $block eco2_counter_strobe]
  set readback_low [odb::dbNet_create $block eco2_read_bit3_n]
  set readback [odb::dbNet_create $block eco2_read_bit3]
  global_route -start_incremental
  connect_input $mode_mux S $control_write
  connect_input $mode_mux A0 $mode
  connect_input $mode_mux A1 $mode_data
  connect_output $mode_mux X $mode_next
  connect_input $mode_register D $mode_next
  connect_input $mode_register RESET_B $mode_reset
  connect_output $mode_register Q $mode

  # Read strobe: neither a write nor outside the decode, and the counters' strobe chosen by the mode
  connect_input $read_strobe_gate A $command_write
  connect_input $read_strobe_gate B $decode_term
  connect_output $read_strobe_gate Y $read_strobe
  connect_input $strobe_mux S $mode
  connect_input $strobe_mux A0 $write_strobe
  connect_input $strobe_mux A1 $read_strobe
  connect_output $strobe_mux X $selected_strobe
  move_input $counter_buffer A $selected_strobe

  # Read-back: bit 3 of CONTROL joins the OR of the read data's bit 3
  connect_input $readback_gate A1 $mode
  connect_input $readback_gate A2 $control_select
  connect_input $readback_gate B1 $read_term
  connect_output $readback_gate Y $readback_low
  connect_input $readback_inverter A $readback_low
  connect_output $readback_inverter Y $readback
  move_input $read_gate A2 $readback
  set changed_nets [lsort -unique $changed_nets]
  log_step "[llength $changed_nets] nets touched: [join $changed_nets { }]"
  if {[llength $changed_nets] > $reroute_bound} {
    error "[llength $changed_nets] nets touched, over the planned $reroute_bound"
  }

  # Write the netlist before routing, for a quick proof while the change is worked on
  if {[info exists ::env(ECO_NETLIST_ONLY)]} {
    write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells {*}$decap_cells] $build_dir/unrouted.v
    log_step "wrote $build_dir/unrouted.v"
    exit
  }

  # Rip up the touched nets and route them alone, every other wire held where it lies
  # Held wires are marked fixed for the router, which otherwise moves neighbours to make way. The
  # touched nets take the clock trunks' non-default rule, since the router keeps a rule's spacing
  # only around the net that it routes.
  set length_before {}
  foreach name $changed_nets {
    dict set length_before $name [wire_length $name]
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact -sorted $changed_nets [$net getName]] < 0} {
      $net setWireType FIXED
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set rules [$block getNonDefaultRules]
  if {[llength $rules] != 1} {
    error "expected the clock trunks' non-default rule alone, found [llength $rules] rules"
  }
  foreach name $changed_nets {
    [$block findNet $name] setNonDefaultRule [lindex $rules 0]
  }
  log_step "detailed route of [llength $changed_nets] nets"
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/eco2_route_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  foreach name $changed_nets {
    [$block findNet $name] setNonDefaultRule NULL
  }
  foreach net [$block getNets] {
    if {[$net getWireType] eq "FIXED"} {
      $net setWireType ROUTED
    }
  }
  if {!$failed} {
    break
  }
  if {![regexp {No access point for (spare_\d+_sg13g2_\w+)/} $text -> blocked]} {
    error $message
  }
  layout_trial_undo
  dict set excluded $blocked 1
  log_step "spare $blocked left out: the held wires shut in its pins"
  if {$attempt >= 10} {
    error "no choice of spares routed in $attempt attempts"
  }
}
set_dont_touch $used_cells
set report [open $build_dir/reports/eco2_nets.txt w]
puts $report [join $changed_nets \n]
close $report
set report [open $build_dir/reports/eco2_spares.txt w]
puts $report [join [lsort $used_cells] \n]
close $report
set markers [count_route_markers $build_dir/reports/eco2_route_drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/reports/eco2_antenna.txt]
set wiring_faults [check_wiring]
log_step "router violations $markers, antenna nets $antenna_nets, wiring faults $wiring_faults"

# Time the change at the slow corner on extracted wires, and report the paths through its cells
extract_for_timing $build_dir/eco2_slow.spef
log_slack "after the change"
set report [open $build_dir/reports/eco2_sites.txt w]
set total_added 0.0
foreach name $changed_nets {
  set added [expr {[wire_length $name] - [dict get $length_before $name]}]
  set total_added [expr {$total_added + $added}]
  puts $report [format "net %-44s wire %6.0f um (%6.0f before)" $name [wire_length $name] [dict get $length_before $name]]
}
foreach name $used_cells {
  set inst [must_find_inst $name]
  puts $report [format "spare %-30s group %3d  %-16s at %s" $name $::group_of($name) [master_of $inst] [centre $inst]]
}
puts $report [format "total wire added %.0f um on %d nets" $total_added [llength $changed_nets]]
close $report
log_step [format "%.0f um of wire added on %d nets" $total_added [llength $changed_nets]]
set paths $build_dir/reports/eco2_paths.txt
foreach name $used_cells {
  set inst [must_find_inst $name]
  set out [expr {[master_of $inst] eq "sg13g2_dfrbpq_1" ? "Q" : ([master_of $inst] eq "sg13g2_mux2_2" ? "X" : "Y")}]
  report_checks -path_delay max -through [get_pins $name/$out] -format full -digits 3 >> $paths
  report_checks -path_delay min -through [get_pins $name/$out] -format full -digits 3 >> $paths
}
report_checks -path_delay max -to [get_pins [$mode_register getName]/D] -format full -digits 3 >> $paths
report_checks -path_delay min -to [get_pins [$mode_register getName]/D] -format full -digits 3 >> $paths

# Write the changed database, DEF and netlist as the final stage does
global_connect
check_placement -verbose
set physical_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells {*}$decap_cells]
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
set report [open $build_dir/reports/final_checks.txt w]
puts $report "Router violations left by detailed routing: $markers"
puts $report "Nets over the antenna rules: $antenna_nets"
close $report
if {$markers > 0 || $antenna_nets > 0 || $wiring_faults > 0} {
  error "the change leaves $markers router violations, $antenna_nets antenna nets and $wiring_faults wiring faults"
}
log_step "wrote $build_dir/final.odb"
