# Repair and detailed placement

source [file join [file dirname [info script]] lib.tcl]
open_stage 7_spares

set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the scan enable and reset trees by location
foreach net [wide_control_nets] {
  rebuild_buffer_tree $net
}

# Give each port's capture registers a reset branch of their own
# In the shared tree their reset passed the tree's levels, the repair buffers on its long upper wires
# and the hold buffers that the stages before the reference stage add for removal, up to 33 cells and
# 7 ns. A row of repeaters on the line from the root to the port reaches them in about 1.5 ns, and the
# reference stage adds the delay that removal at the reference's latency asks for.
set block [ord::get_db_block]
set reset_driver [[$block findInst $capture_reset_root] findITerm X]
lassign [$reset_driver getAvgXY] found root_x root_y
set repeater_master [[ord::get_db] findMaster $capture_reset_buffer]

# Return a point moved out of any macro and its halo, to the nearest side
proc clear_of_macros {x y} {
  set margin [to_dbu [expr {$::macro_halo + 5.0}]]
  foreach inst [find_macros] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
    }
  }
  return [list $x $y]
}

# Return whether a path of straight legs passes over a macro or its halo, sampled every 10 um
proc path_hits_macro {points} {
  set margin [to_dbu $::macro_halo]
  set step [to_dbu 10]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
    for {set i 0} {$i <= $count} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
      foreach inst [find_macros] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          return 1
        }
      }
    }
  }
  return 0
}

# Return the point at a share of a path's length
proc point_along {points share} {
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
  }
  set left [expr {$total * $share}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
    if {$left <= $length || $to eq [lindex $points end]} {
      set part [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
      return [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $part}] \
        [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $part}]]
    }
    set left [expr {$left - $length}]
  }
}

# Tap the reset once at its mux, so that the branches add one load to the tree's root
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $capture_reset_tap] capture_reset_tap]
$tap setLocation $root_x $root_y
$tap setPlacementStatus PLACED
[$tap findITerm A] connect [$reset_driver getNet]
set reset_net [odb::dbNet_create $block capture_reset_tap_x]
[$tap findITerm X] connect $reset_net
foreach port {0 1 2 3} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match u_core.u_rmii_rx$port.capture_* [$inst getName]]} {
      lappend pins [$inst findITerm RESET_B]
    }
  }
  if {[llength $pins] == 0} {
    error "no capture registers found for port $port"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set end_x [expr {$sum_x / [llength $pins]}]
  set end_y [expr {$sum_y / [llength $pins]}]
  set length [to_um [expr {abs($end_x - $root_x) + abs($end_y - $root_y)}]]
  # Take the first path to the port that passes no macro: across then along, along then across, or straight
  # A straight line from the tap to port 1 turned round the inner end of u_sched0, where the vertical
  # wires past that SRAM are densest.
  set path {}
  foreach corner [list [list $end_x $root_y] [list $root_x $end_y] {}] {
    set points [concat [list [list $root_x $root_y]] [expr {$corner eq "" ? {} : [list $corner]}] [list [list $end_x $end_y]]]
    if {$corner eq "" || ![path_hits_macro $points]} {
      set path $points
      break
    }
  }
  set stages [expr {max(1, int(ceil($length / $capture_reset_spacing)))}]
  set net $reset_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name capture_reset_${port}_$stage
    set repeater [odb::dbInst_create $block $repeater_master $name]
    lassign [point_along $path [expr {double($stage) / $stages}]] x y
    $repeater setLocation {*}[clear_of_macros [expr {round($x)}] [expr {round($y)}]]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_x]
    [$repeater findITerm X] connect $net
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  log_step [format "port %d: %d capture registers on a reset branch of %d repeaters over %.0f um in %d legs" \
    $port [llength $pins] $stages $length [expr {[llength $path] - 1}]]
}

# Keep repair off the branches
# Left to it, repair_design sized the repeaters down to buf_1 and split each span with two more buffers.
set repeaters [get_cells capture_reset_*]
set_dont_touch $repeaters
set_dont_touch [get_nets -of_objects [get_pins -of_objects $repeaters -filter "direction == output"]]

detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
log_step "repair design"
repair_design

# Legalize
log_step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect
check_supply_pins

# Check the constraints again now that the chains and spares are in
check_constrained

save_stage 8_placed

# Write the placed netlist without bond pads and pad fillers, which have no function
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/8_placed.v
