# Global placement

source [file join [file dirname [info script]] lib.tcl]
open_stage 4_grid

set_routing_layers -signal $signal_layers -clock $clock_layers

# Check that the constraints reach every endpoint
check_constrained

# Thin out the cells around the inner macro corners
# Wires from the pin edges and from the north and south channels turn into the centre channel and
# the strips at the macro corners, and at full density the cells' own wires there took global routing
# over the adjusted capacity. Each corner gets three squares outside its macro. The corners on the
# banks' outer edges face only the edge channels and are left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_reach [to_dbu [expr {$macro_edge_channel + 1.0}]]
set zone [to_dbu $corner_zone]
set zones 0
foreach inst [find_macros] {
  set box [$inst getBBox]
  foreach corner_x [list [$box xMin] [$box xMax]] side_x {-1 1} {
    foreach corner_y [list [$box yMin] [$box yMax]] side_y {-1 1} {
      if {$corner_y - [$core yMin] <= $edge_reach || [$core yMax] - $corner_y <= $edge_reach} {
        continue
      }
      foreach {reach_x reach_y} [list $side_x [expr {-$side_y}] [expr {-$side_x}] $side_y $side_x $side_y] {
        set far_x [expr {min(max($corner_x + $reach_x * $zone, [$core xMin]), [$core xMax])}]
        set far_y [expr {min(max($corner_y + $reach_y * $zone, [$core yMin]), [$core yMax])}]
        if {$far_x == $corner_x || $far_y == $corner_y} {
          continue
        }
        create_blockage -region [list [to_um [expr {min($corner_x, $far_x)}]] [to_um [expr {min($corner_y, $far_y)}]] \
          [to_um [expr {max($corner_x, $far_x)}]] [to_um [expr {max($corner_y, $far_y)}]]] -max_density $corner_density
        incr zones
      }
    }
  }
}
log_step "$zones corner zones held to a cell density of $corner_density%"

# Thin out the inner ends of the north channels
# Each frame bank's pins face the channel above its schedule SRAM, so the bank's buses leave
# the channel through its two ends, and the inner end also takes the wires between the north
# lanes and the centre. Cells crowded there took global routing over the adjusted capacity.
set mouths 0
set macros [find_macros]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set depth [to_dbu $mouth_zone]
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    set left [expr {max([$low xMin], [$high xMin])}]
    set right [expr {min([$low xMax], [$high xMax])}]
    if {$gap <= 0 || $gap > [to_dbu [expr {$macro_channel_north + 1.0}]] || $right <= $left} {
      continue
    }
    if {[$low yMax] < ([$core yMin] + [$core yMax]) / 2} {
      continue
    }
    if {abs($right - $centre_x) < abs($left - $centre_x)} {
      set x0 [expr {$right - $depth}]
      set x1 $right
    } else {
      set x0 $left
      set x1 [expr {$left + $depth}]
    }
    create_blockage -region [list [to_um $x0] [to_um [$low yMax]] [to_um $x1] [to_um [$high yMin]]] -max_density $mouth_density
    incr mouths
  }
}
log_step "$mouths north channel ends held to a cell density of $mouth_density%"

# Pad the cells of the modules whose buses reach every port
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach module $wide_modules {
    if {[string match $module.* $name]} {
      lappend padded $name
      break
    }
  }
}
set_placement_padding -instances [get_cells $padded] -left $wide_module_padding -right $wide_module_padding
log_step "[llength $padded] cells of $wide_modules padded by $wide_module_padding sites a side"

# Spread the cells, weighting nets by timing
# Without the weights the placed core_clk slack fell from +1.2 ns to -0.4 ns and global routing
# overflowed by 2,185 tracks instead of 35.
log_step "global placement"
global_placement -timing_driven -density $place_density

# Return the point of the core in front of a pad's core pin
proc in_front_of {pin} {
  set core_box [[ord::get_db_block] getCoreArea]
  set inset [to_dbu 5]
  lassign [$pin getAvgXY] found pin_x pin_y
  return [list [expr {min(max($pin_x, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}] \
    [expr {min(max($pin_y, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]]
}

# Move the cells that drive an output pad beside it
# The transmit registers, the reference dividers and their delay cells must drive their pads with
# almost no wire, or the transmit window at the PHY closes. Every cell in the pad's fan-in up to
# and including the first register is moved to the core edge in front of the pad's core pin.
set moved 0
foreach pad [concat [find_insts_of sg13g2_IOPadOut*] [find_insts_of sg13g2_IOPadInOut*]] {
  set pin [$pad findITerm c2p]
  lassign [in_front_of $pin] x y
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_tie* [$master getName]]} {
      break
    }
    $inst setLocation $x $y
    incr moved
    if {[$master isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
log_step "$moved cells moved beside their output pads"

# Move each port's capture clock branch beside its reference pad
# The branch taps the reference in front of its pad, and its capture registers stand beside the receive
# pads around it, so a branch placed elsewhere lengthens the reference net and the capture clock alike.
set block [ord::get_db_block]
set branch 0
foreach port {0 1 2 3} {
  lassign [in_front_of [[$block findInst u_pad_p${port}_ref_clk] findITerm c2p]] x y
  foreach name {u_rx_delay.u_stage1 u_rx_delay.u_stage2 u_rx_delay.u_stage3 u_rx_clock.u_cell} {
    [$block findInst u_core.u_rmii_clock${port}.$name] setLocation $x $y
    incr branch
  }

  # Take the divider's own inverter along, which the move above left where the divider stood
  # Left 640 um away, its wire to the divider's D pin loaded nothing of the reference, but the inverter's
  # input hangs on the divider's output, which is the reference itself.
  set divider [$block findInst [get_full_name [get_cells u_core.u_rmii_clock${port}.divider*]]]
  set driver [[$divider findITerm D] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
      incr branch
    }
  }
}
log_step "$branch capture clock cells and divider inverters moved beside their reference pads"

# Move the few registers that capture an input pad, and the gates before them, beside the pad
# An input whose cone reaches a clock or reset pin, or more than a handful of registers within
# a few gates (buffers and inverters not counted), feeds a tree and stays where placement put
# it. The SPI data input has only 2.5 ns inside the chip, of which the pad takes 1.3 ns.
set captured 0
foreach pad [find_insts_of sg13g2_IOPadIn] {
  set pin [$pad findITerm p2c]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set cells {}
  set registers 0
  set control 0
  set frontier [list [list $net 0]]
  while {[llength $frontier] && !$control && $registers <= $capture_registers} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock] || [$master isPad] || $pin_name in {CLK RESET_B GATE GATE_N SCE} || [string match *lgcp* [$master getName]]} {
        set control 1
        break
      }
      if {$inst in $cells} {
        continue
      }
      if {[$master isSequential]} {
        lappend cells $inst
        incr registers
      } elseif {$depth < $capture_depth} {
        lappend cells $inst
        set step [expr {[regexp {^sg13g2_(buf|inv)_} [$master getName]] ? 0 : 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$depth + $step}]]
          }
        }
      } else {
        set control 1
        break
      }
    }
  }
  if {$control || $registers == 0 || $registers > $capture_registers} {
    continue
  }
  lassign [in_front_of $pin] x y
  foreach inst $cells {
    $inst setLocation $x $y
  }
  incr captured [llength $cells]
}
log_step "$captured cells moved beside their input pads"

# Report the placed timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Join the placement's buffers to the supplies
global_connect
check_supply_pins

save_stage 5_global_place
