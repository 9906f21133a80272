# Metal-only change 1 on the routed release database

source [file join [file dirname [info script]] .. flow corners.tcl]

set start_db $::env(ECO_START)
source $::env(LAYOUT_TRIAL_HOOK)
set counters 20
# The kit's Liberty allows a fanout of 8 on every output
set max_fanout 8
set reroute_bound $::env(ECO_REROUTE_BOUND)

# Read the release database at the slow corner
log_step "open $start_db"
read_kit_corners {slow}
if {[string match *.def $start_db]} {
  read_def $start_db
} else {
  read_db $start_db
}
read_constraints_built 1
protect_delay_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Return the instance of a name, failing on none
proc must_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the number of input pins on a net
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Return the driving instance of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Find each counter's lowest bit, the gate that feeds it, its clear and its count
# The register's next state is NOR(value[0], clear) behind the counter's clock gate, so the clear is
# the gate's other input. A count register holds each counter's event for one cycle.
set sites {}
for {set index 0} {$index < $counters} {incr index} {
  set flop [must_find "u_core.u_host_regs.g_counter\[$index\].u_counter.value\[0\]\$_DFFE_PN0P_"]
  set value_net [[$flop findITerm Q] getNet]
  set next_net [[$flop findITerm D] getNet]
  set gate [driver_of $next_net]
  if {[[$gate getMaster] getName] ne "sg13g2_nor2_1"} {
    error "counter $index: [$gate getName] feeds the lowest bit, not a NOR gate"
  }
  set clear_net ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne $value_net} {
      set clear_net $net
      set clear_pin $pin
    }
  }
  if {$clear_net eq "" || [[$gate findITerm A] getNet] eq [[$gate findITerm B] getNet]} {
    error "counter $index: [$gate getName] does not read the lowest bit and one other net"
  }
  set count_net [$block findNet "u_core.u_host_regs.count_event\[$index\]"]
  if {$count_net eq "NULL"} {
    error "counter $index: no count net"
  }
  set count_reg [driver_of $count_net]
  if {![string match "*dfr*" [[$count_reg getMaster] getName]]} {
    error "counter $index: the count net is driven by [[$count_reg getMaster] getName], not a register"
  }
  if {[fanout $count_net] >= $max_fanout} {
    error "counter $index: the count net already drives [fanout $count_net] pins"
  }

  # A clear that already drives the limit takes no new load: a multiplexer site then moves the
  # NOR gate's clear input onto the lowest bit, which the multiplexer's select makes a don't-care.
  set full [expr {[fanout $clear_net] >= $max_fanout}]
  if {$full && [fanout $value_net] >= $max_fanout} {
    error "counter $index: both the clear and the lowest bit drive $max_fanout pins"
  }
  set ends [list [centre $flop] [centre $gate] [centre [driver_of $clear_net]] [centre $count_reg]]
  lappend sites [dict create index $index flop $flop next $next_net clear $clear_net count $count_net ends $ends \
    gate $gate clear_pin $clear_pin value $value_net full $full]
  if {$full} {
    log_step "counter $index: its clear drives [fanout $clear_net] pins, so it takes a multiplexer"
  }
}
log_step "found the lowest bit, clear and count of $counters counters"

# Time the release database at the slow corner, for each lowest bit's slack before the change
extract_for_timing $build_dir/eco1_start_slow.spef
log_slack "before the change"
set slack_before {}
foreach site $sites {
  dict set slack_before [dict get $site index] [get_property [get_pins "[[dict get $site flop] getName]/D"] slack_max]
}

# Collect the free spares of each group
# A spare is free while every input is on its group's tie cells.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(sg13g2_\w+)$} [$inst getName] -> group master]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match "spare_*_tie_*" [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict set groups $group $master $inst
  }
}
log_step "[dict size $groups] spare groups"

# Return the wire a choice of cells adds: the distance from its cells to every end it joins
proc added_wire {cell_xy ends} {
  lassign $cell_xy x y
  set total 0.0
  foreach end $ends {
    lassign $end ex ey
    set total [expr {$total + abs($x - $ex) + abs($y - $ey)}]
  }
  return $total
}

# List every way to serve a counter from one group
# A multiplexer (select clear, 1 the count, 0 the old next state) or an AND-OR-invert of clear and
# count with the old next state, behind an inverter. Both give clear ? count : NOT value[0].
set options {}
foreach site $sites {
  dict for {group cells} $groups {
    if {[dict exists $cells sg13g2_mux2_2]} {
      set mux [dict get $cells sg13g2_mux2_2]
      lappend options [list [added_wire [centre $mux] [dict get $site ends]] [dict get $site index] $group mux]
    }
    if {![dict get $site full] && [dict exists $cells sg13g2_a21oi_2] && [dict exists $cells sg13g2_inv_4]} {
      set gate [dict get $cells sg13g2_a21oi_2]
      lappend options [list [added_wire [centre $gate] [dict get $site ends]] [dict get $site index] $group aoi]
    }
  }
}

# Pick the spares: the least wire at the farthest counter, then the least wire in all
# Taking the shortest choices first left the last counters over 600 um from their spares.
proc match_sites {options limit} {
  set slots {}
  set links {}
  foreach option $options {
    lassign $option wire index group kind
    if {$wire <= $limit} {
      dict lappend links $index $group,$kind
    }
  }
  foreach index [dict keys $links] {
    set seen {}
    if {![augment $index links slots seen]} {
      return {}
    }
  }
  return $slots
}

# Find a free slot for a counter, moving others along (Kuhn's augmenting path)
proc augment {index links_name slots_name seen_name} {
  upvar $links_name links $slots_name slots $seen_name seen
  foreach slot [dict get $links $index] {
    if {[dict exists $seen $slot]} {
      continue
    }
    dict set seen $slot 1
    if {![dict exists $slots $slot] || [augment [dict get $slots $slot] links slots seen]} {
      dict set slots $slot $index
      return 1
    }
  }
  return 0
}

set cost {}
foreach option $options {
  lassign $option wire index group kind
  dict set cost $index,$group,$kind $wire
}

# Return the chosen group, kind and wire of each counter, leaving out the excluded slots
proc choose_spares {options excluded} {
  global cost counters
  set options [lmap option $options {
    lassign $option wire index group kind
    if {[dict exists $excluded $group,$kind]} continue
    set option
  }]
  set limits [lsort -real -unique [lmap option $options {lindex $option 0}]]
  set low 0
  set high [expr {[llength $limits] - 1}]
  if {[dict size [match_sites $options [lindex $limits $high]]] != $counters} {
    error "the free spares cannot serve all $counters counters"
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[dict size [match_sites $options [lindex $limits $middle]]] == $counters} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set limit [lindex $limits $low]
  set slots [match_sites $options $limit]

  # Shorten the rest by moves to free slots and swaps, never past the farthest counter's wire
  set improved 1
  while {$improved} {
    set improved 0
    foreach option $options {
      lassign $option wire index group kind
      if {$wire > $limit || [dict exists $slots $group,$kind]} {
        continue
      }
      dict for {slot owner} $slots {
        if {$owner == $index && $wire < [dict get $cost $index,$slot]} {
          dict unset slots $slot
          dict set slots $group,$kind $index
          set improved 1
          break
        }
      }
    }
    foreach first [dict keys $slots] {
      foreach second [dict keys $slots] {
        set a [dict get $slots $first]
        set b [dict get $slots $second]
        if {$a == $b || [dict exists $excluded $second] || [dict exists $excluded $first]
            || ![dict exists $cost $a,$second] || ![dict exists $cost $b,$first]} {
          continue
        }
        set before [expr {[dict get $cost $a,$first] + [dict get $cost $b,$second]}]
        set after [expr {[dict get $cost $a,$second] + [dict get $cost $b,$first]}]
        if {$after < $before - 1e-6 && [dict get $cost $a,$second] <= $limit && [dict get $cost $b,$first] <= $limit} {
          dict set slots $first $b
          dict set slots $second $a
          set improved 1
        }
      }
    }
  }
  set chosen {}
  dict for {slot index} $slots {
    lassign [split $slot ,] group kind
    dict set chosen $index [list $group $kind [dict get $cost $index,$slot]]
  }
  return $chosen
}

# Move an input pin of a spare from its tie to a net
# Spares are kept from repair by a mark that is lifted while they are wired.
proc connect_input {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::site_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::site_nets [$net getName]
}

# Wire one counter to its spares, and return the nets it touches and the cells it uses
proc wire_site {site choice} {
  global block groups
  set ::site_nets {}
  set index [dict get $site index]
  lassign $choice group kind wire
  set cells [dict get $groups $group]
  set flop [dict get $site flop]
  set old_next [dict get $site next]
  set new_next [odb::dbNet_create $block "eco1_counter${index}_next"]
  lappend ::site_nets [$new_next getName] [$old_next getName]
  if {$kind eq "mux"} {
    set mux [dict get $cells sg13g2_mux2_2]
    connect_input $mux S [dict get $site clear]
    connect_input $mux A1 [dict get $site count]
    connect_input $mux A0 $old_next
    if {[dict get $site full]} {
      [dict get $site gate] setDoNotTouch 0
      set clear_input [[dict get $site gate] findITerm [dict get $site clear_pin]]
      $clear_input disconnect
      $clear_input connect [dict get $site value]
      lappend ::site_nets [[dict get $site clear] getName] [[dict get $site value] getName]
    }
    [$mux findITerm X] connect $new_next
    set names [list [$mux getName]]
  } else {
    set gate [dict get $cells sg13g2_a21oi_2]
    set inverter [dict get $cells sg13g2_inv_4]
    set middle [odb::dbNet_create $block "eco1_counter${index}_held"]
    lappend ::site_nets [$middle getName]
    connect_input $gate A1 [dict get $site clear]
    connect_input $gate A2 [dict get $site count]
    connect_input $gate B1 $old_next
    [$gate findITerm Y] connect $middle
    connect_input $inverter A $middle
    [$inverter findITerm Y] connect $new_next
    set names [list [$gate getName] [$inverter getName]]
  }
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new_next
  return [list [lsort -unique $::site_nets] $names]
}

# Rip up the touched nets and route them alone, every other wire held where it lies
# Held wires are marked fixed for the router, which otherwise moves neighbours to make way.
proc route_touched {touched report} {
  global block signal_layers clock_layers
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact -sorted $touched [$net getName]] < 0} {
      $net setWireType FIXED
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Route the touched nets under the clock trunks' non-default rule
  # The router keeps a rule's spacing only around the net that it routes, and a held trunk gets the
  # library's spacing alone, so the new wires take the trunks' spacing from every neighbour.
  set rules [$block getNonDefaultRules]
  if {[llength $rules] != 1} {
    error "expected the clock trunks' non-default rule alone, found [llength $rules] rules"
  }
  foreach name $touched {
    [$block findNet $name] setNonDefaultRule [lindex $rules 0]
  }
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -or_seed 0 -verbose 1} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  foreach name $touched {
    [$block findNet $name] setNonDefaultRule NULL
  }
  foreach net [$block getNets] {
    if {[$net getWireType] eq "FIXED"} {
      $net setWireType ROUTED
    }
  }
  if {$failed} {
    if {[regexp {No access point for (spare_\d+_sg13g2_\w+)/} $text -> cell]} {
      return $cell
    }
    error $message
  }
  return ""
}

# Prove each chosen slot on its own: a spare whose pins the held wires shut in is left out
# Each try wires one counter in a trial that is then taken back, so the proof of one slot is
# independent of the others and of the router's order.
set excluded {}
set proved {}
set tries 0
while {1} {
  set chosen [choose_spares $options $excluded]
  set open {}
  foreach site $sites {
    set choice [dict get $chosen [dict get $site index]]
    if {![dict exists $proved [lindex $choice 0],[lindex $choice 1]]} {
      lappend open [list $site $choice]
    }
  }
  if {[llength $open] == 0} {
    break
  }
  lassign [lindex $open 0] site choice
  lassign $choice group kind
  incr tries
  layout_trial_begin
  global_route -start_incremental
  lassign [wire_site $site $choice] site_nets names
  set blocked [route_touched $site_nets $build_dir/reports/eco1_try.rpt]
  layout_trial_undo
  if {$blocked eq ""} {
    dict set proved $group,$kind 1
  } else {
    dict set excluded $group,$kind 1
    log_step "spare group $group ($kind) left out: the held wires shut in $blocked"
  }
}
log_step "[dict size $proved] spare slots proved in $tries tries, [dict size $excluded] left out"
set farthest [tcl::mathfunc::max {*}[lmap index [dict keys $chosen] {lindex [dict get $chosen $index] 2}]]
log_step [format "spares chosen: at most %.0f um of wire for one counter" $farthest]

# Wire every counter to its chosen spares
set changed_nets {}
set used_cells {}
global_route -start_incremental
foreach site $sites {
  set index [dict get $site index]
  set choice [dict get $chosen $index]
  lassign $choice group kind wire
  lassign [wire_site $site $choice] nets names
  lappend changed_nets {*}$nets
  dict set nets_of $index $nets
  lappend used_cells {*}$names
  log_step [format "counter %2d: %-40s %s, %.0f um from its ends, about %.0f um of wire" $index [join $names " "] $kind \
    [expr {$wire / 4.0}] $wire]
}
set changed_nets [lsort -unique $changed_nets]
log_step "[llength $changed_nets] nets touched"
set report [open $build_dir/reports/eco1_nets.txt w]
puts $report [join $changed_nets \n]
close $report
if {[llength $changed_nets] > $reroute_bound} {
  error "[llength $changed_nets] nets touched, over the planned $reroute_bound"
}

# Return the routed length of a net in microns
proc wire_length {name} {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [to_um [$wire getLength]]}]
}

# Route the touched nets
set length_before {}
foreach name $changed_nets {
  dict set length_before $name [wire_length $name]
}
log_step "detailed route of [llength $changed_nets] nets"
set blocked [route_touched $changed_nets $build_dir/reports/eco1_route_drc.rpt]
if {$blocked ne ""} {
  error "the held wires shut in $blocked"
}
set_dont_touch $used_cells
set report [open $build_dir/reports/eco1_spares.txt w]
puts $report [join [lsort $used_cells] \n]
close $report
set markers [count_route_markers $build_dir/reports/eco1_route_drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/reports/eco1_antenna.txt]
set wiring_faults [check_wiring]
log_step "router violations $markers, antenna nets $antenna_nets, wiring faults $wiring_faults"

# Time the change at the slow corner on extracted wires
extract_for_timing $build_dir/eco1_slow.spef
log_slack "after the change"
# Report each counter's spares, the wire its own nets gained and the setup slack at its lowest bit
# The ties' nets are shared by a group's cells, so they count in the total alone.
set report [open $build_dir/reports/eco1_sites.txt w]
set total_added 0.0
foreach name $changed_nets {
  set total_added [expr {$total_added + [wire_length $name] - [dict get $length_before $name]}]
}
foreach site $sites {
  set index [dict get $site index]
  lassign [dict get $chosen $index] group kind wire
  set added 0.0
  foreach name [dict get $nets_of $index] {
    if {![string match spare_*_tie_* $name]} {
      set added [expr {$added + [wire_length $name] - [dict get $length_before $name]}]
    }
  }
  set pin "[[dict get $site flop] getName]/D"
  set slack [get_property [get_pins $pin] slack_max]
  puts $report [format "counter %2d  group %3d  %-3s  %4.0f um from its ends  wire added %5.0f um (estimate %5.0f)  setup slack %.3f ns (%.3f before)" \
    $index $group $kind [expr {$wire / 4.0}] $added $wire $slack [dict get $slack_before $index]]
}
puts $report [format "total wire added %.0f um on %d nets" $total_added [llength $changed_nets]]
close $report
log_step [format "%.0f um of wire added on %d nets" $total_added [llength $changed_nets]]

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
