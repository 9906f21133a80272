# Spare cells

source [file join [file dirname [info script]] lib.tcl]
open_stage 6_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set clearance [expr {$macro_halo + 5.0}]

# Count the logic instances
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
    lappend logic $inst
  }
}

# Return a point moved out of any macro it falls on, to the nearest free edge
proc clear_of_macros {x y} {
  global clearance
  foreach inst [find_macros] {
    set box [$inst getBBox]
    set left [expr {[to_um [$box xMin]] - $clearance}]
    set right [expr {[to_um [$box xMax]] + $clearance}]
    set bottom [expr {[to_um [$box yMin]] - $clearance}]
    set top [expr {[to_um [$box yMax]] + $clearance}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      set best [lindex [lsort -real -index 0 $moves] 0]
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# Lay the group sites on a square grid of at most the set pitch, clear of macros and inside the core
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set columns [expr {int(ceil(($core_right - $core_left) / $spare_pitch))}]
set step [expr {($core_right - $core_left) / $columns}]
set sites {}
for {set x [expr {$core_left + $step / 2.0}]} {$x < $core_right} {set x [expr {$x + $step}]} {
  for {set y [expr {$core_bottom + $step / 2.0}]} {$y < $core_top} {set y [expr {$y + $step}]} {
    lassign [clear_of_macros $x $y] site_x site_y
    set site_x [expr {min(max($site_x, $core_left + 20), $core_right - 40)}]
    set site_y [expr {min(max($site_y, $core_bottom + 5), $core_top - 10)}]
    lappend sites [list $site_x $site_y]
  }
}

# Return the logic instance farthest from every site, and its distance
proc farthest_from {sites points} {
  set worst 0.0
  set worst_point {}
  foreach point $points {
    lassign $point px py
    set nearest 1e9
    foreach site $sites {
      lassign $site x y
      set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  return [list $worst $worst_point]
}

# Bin the logic instances to 10 um to keep the search short
set points {}
foreach inst $logic {
  set box [$inst getBBox]
  set key [list [expr {round([to_um [expr {([$box xMin] + [$box xMax]) / 2}]] / 10.0) * 10}] \
    [expr {round([to_um [expr {([$box yMin] + [$box yMax]) / 2}]] / 10.0) * 10}]]
  dict set points $key 1
}
set points [dict keys $points]

# Add groups where logic lies beyond reach of the grid
# Sites moved off the macros can leave logic beside a macro corner too far away, so a group goes
# at the farthest such point until every point is within reach.
while {1} {
  lassign [farthest_from $sites $points] worst point
  if {$worst <= $spare_reach} {
    break
  }
  lassign $point x y
  lassign [clear_of_macros $x $y] x y
  lappend sites [list [expr {min(max($x, $core_left + 20), $core_right - 40)}] [expr {min(max($y, $core_bottom + 5), $core_top - 10)}]]
  log_step [format "add a spare group at %.0f %.0f for logic %.0f um from the grid" $x $y $worst]
}

# Size the groups for about 1% of the logic instances
set group_size [expr {max(1, round(0.01 * [llength $logic] / [llength $sites]))}]
set group_size [expr {min($group_size, [llength $spare_group])}]
set cells [lrange $spare_group 0 [expr {$group_size - 1}]]
log_step "[llength $sites] spare groups of $group_size cells for [llength $logic] logic instances"

# Find the core clock behind its pad
# A spare flop hangs on the core clock, so that it is clocked like every other register and the
# tree builder gives it a branch; its other inputs are tied low.
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
if {$clock_net eq "NULL"} {
  error "u_pad_clk drives no net"
}

# Build each group with its inputs tied low
# A tie cell serves eight inputs at most, the kit's fanout limit.
set tie_master [$db findMaster $spare_tie]
set group 0
set created 0
foreach site $sites {
  lassign $site x y
  set offset 0.0
  set tie_loads 8
  set ties 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    set name "spare_${group}_$cell"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [to_dbu [expr {$x + $offset}]] [to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [to_um [$master getWidth]] + 0.96}]
    incr created
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_loads == 8} {
        set tie_name "spare_${group}_tie_$ties"
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        $tie setLocation [to_dbu [expr {$x + $offset}]] [to_dbu $y]
        $tie setPlacementStatus PLACED
        set offset [expr {$offset + [to_um [$tie_master getWidth]] + 0.96}]
        set net [odb::dbNet_create $block "${tie_name}_low"]
        [$tie findITerm L_LO] connect $net
        set_dont_touch [get_cells $tie_name]
        set tie_loads 0
        incr ties
      }
      $iterm connect $net
      incr tie_loads
    }

    # Keep the spares from repair; a spare flop stays free for the clock tree builder
    if {![$master isSequential]} {
      set_dont_touch [get_cells $name]
    }
  }
  incr group
}
log_step "$created spare cells"

# Legalize the new cells
detailed_placement

# Report the farthest logic instance from its nearest group
log_step [format "farthest logic instance %.1f um from a spare group" [lindex [farthest_from $sites $points] 0]]

save_stage 7_spares
