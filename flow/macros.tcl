# Macro placement

source [file join [file dirname [info script]] lib.tcl]
open_stage 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]

# Return a coordinate on the site grid
proc snap_x {x} {
  global track_pitch_x
  return [expr {round($x / $track_pitch_x) * $track_pitch_x}]
}

# Place one SRAM by its role
# West macros keep the west strip free, east ones the east strip. Descriptor memories line up with
# the inner edge of their banks, next to the queue managers in the centre band.
proc place_sram {inst} {
  global core_left core_bottom core_right core_top
  global macro_strip macro_channel_north macro_channel_south macro_edge_channel
  set name [$inst getName]
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
  set bank_width [to_um [$bank_master getWidth]]
  set bank_height [to_um [$bank_master getHeight]]

  if {[regexp {u_fbank([0-3])} $name -> index]} {
    set west [expr {$index < 2}]
    set north [expr {$index % 2 == 0}]
    if {$north} {
      set y [expr {$core_top - $macro_edge_channel - $height}]
    } else {
      set y [expr {$core_bottom + $macro_edge_channel}]
    }
    set outer 1
  } elseif {[regexp {u_sched([01])} $name -> index]} {
    set west [expr {$index == 0}]
    set north 1
    set y [expr {$core_top - $macro_edge_channel - $bank_height - $macro_channel_north - $height}]
    set outer 1
  } elseif {[regexp {u_desc([01])} $name -> index]} {
    set west [expr {$index == 0}]
    set north 0
    set y [expr {$core_bottom + $macro_edge_channel + $bank_height + $macro_channel_south}]
    set outer 0
  } else {
    error "SRAM $name has no place in the floorplan"
  }

  # Face the pins (bottom edge at R0) to the channel: south in the north half, north in the south half
  if {$north} {
    set orient R0
  } else {
    set orient MX
  }

  if {$west} {
    if {$outer} {
      set x [expr {$core_left + $macro_strip}]
    } else {
      set x [expr {$core_left + $macro_strip + $bank_width - $width}]
    }
  } else {
    if {$outer} {
      set x [expr {$core_right - $macro_strip - $width}]
    } else {
      set x [expr {$core_right - $macro_strip - $bank_width}]
    }
  }
  set x [snap_x $x]
  log_step [format "place %s (%s) at %.2f %.2f %s" $name [$master getName] $x $y $orient]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set macros [find_macros]
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}
foreach inst $macros {
  place_sram $inst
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

# Leave the centre channel beside the schedule and descriptor SRAMs without rows
# All vertical wiring past these macro rows runs in the centre channel and the strips. Rows there
# bring the grid's via stacks from Metal1 to TopMetal1, which take about half the vertical tracks
# of their gcell, and cells whose own wires compete with the wires passing through.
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

foreach kind {sched desc} {
  clear_channel_rows [$block findInst u_core.u_${kind}0.u_macro] [$block findInst u_core.u_${kind}1.u_macro]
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
