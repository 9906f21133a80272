# Macro placement

source [file join [file dirname [info script]] lib.tcl]
open_stage 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]

# Place each SRAM where the arrangement puts it
set row_height 3.78
set macros [find_macros]
if {[llength $macros] != [dict size $macro_places]} {
  error "[llength $macros] SRAMs in the netlist, [dict size $macro_places] in the arrangement"
}
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $macro_places $name]} {
    error "SRAM $name has no place in the arrangement"
  }
  lassign [dict get $macro_places $name] offset_x offset_y orient
  if {$orient ni {R0 MX}} {
    error "SRAM $name at $orient: only R0 and MX keep its supply pins upright"
  }
  set x [expr {$core_left + round($offset_x / $track_pitch_x) * $track_pitch_x}]
  set y [expr {$core_bottom + round($offset_y / $row_height) * $row_height}]
  log_step [format "place %s (%s) at %.2f %.2f %s" $name [[$inst getMaster] getName] $x $y $orient]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Check the gaps between macros and the core edge
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$first getName] leaves the core"
  }
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set other [$second getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    set gap [to_um [expr {max($gap_x, $gap_y)}]]
    if {$gap < $macro_min_gap} {
      error [format "%s and %s are %.2f um apart" [$first getName] [$second getName] $gap]
    }
  }
}

# Keep cells a halo away from the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Leave the channel between SRAMs of one height without rows where the arrangement asks for it
# Rows there bring the grid's via stacks and cells whose own wires compete with the wires passing.
proc clear_channel_rows {west east} {
  global macro_halo
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x_low [$west_box xMax]
  set x_high [$east_box xMin]
  set y_low [expr {min([$west_box yMin], [$east_box yMin]) - [to_dbu $macro_halo]}]
  set y_high [expr {max([$west_box yMax], [$east_box yMax]) + [to_dbu $macro_halo]}]
  set cleared 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbRow_destroy $row
      incr cleared
    }
  }
  log_step [format "%d rows cleared between %s and %s (%.2f to %.2f um high)" $cleared \
    [$west getName] [$east getName] [to_um $y_low] [to_um $y_high]]
}

foreach pair $macro_rowless_pairs {
  clear_channel_rows {*}[lmap name $pair {$block findInst $name}]
}

# Widen the halo along each pin edge
# The SRAMs' inputs reach the pin edge through the first rows and jog along it to their pins, and one
# row below the schedule SRAMs' pins global routing stayed a track over the adjusted capacity.
proc clear_pin_edge_rows {inst} {
  global macro_halo pin_edge_halo
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y_low [$box yMax]
    set y_high [expr {[$box yMax] + [to_dbu $pin_edge_halo]}]
  } else {
    set y_low [expr {[$box yMin] - [to_dbu $pin_edge_halo]}]
    set y_high [$box yMin]
  }
  set x_low [expr {[$box xMin] - [to_dbu $macro_halo]}]
  set x_high [expr {[$box xMax] + [to_dbu $macro_halo]}]
  set cleared 0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y_low || [$row_box yMin] >= $y_high || [$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x_low - $row_left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_left $site $row_left $row_y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$row_left + (($x_high - $row_left + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_right - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_right $site $right_start $row_y $orient HORIZONTAL $right_sites $step
    }
    incr cleared
  }
  log_step [format "%d rows cut back along the pin edge of %s" $cleared [$inst getName]]
}

foreach inst [find_macros] {
  clear_pin_edge_rows $inst
}

save_stage 3_macros
