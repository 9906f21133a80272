# Floorplan and pad ring

source [file join [file dirname [info script]] lib.tcl]

# Read the netlist
log_step "read netlist $::env(LAYOUT_NETLIST)"
read_kit
read_verilog $::env(LAYOUT_NETLIST)
link_design lippe_irt
read_constraints

keep_delay_cells

# Sum the synthesized cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
log_step [format "cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Take the outline of the release and check that the netlist fits it
set core_width $core_width_fixed
set core_height $core_height_fixed
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $core_utilization_max} {
  error [format "the netlist fills %.1f%% of the %.2f x %.2f um core, above %.0f%%" [expr {100.0 * $utilization}] \
    $core_width $core_height [expr {100.0 * $core_utilization_max}]]
}

# Check that the macro columns fit: two banks side by side with the strips and a centre channel,
# and the stack of bank, channel, schedule, centre band, descriptor, channel and bank
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set sched_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set desc_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set bank_width [to_um [$bank_master getWidth]]
set least_width [expr {2 * ($macro_strip + $bank_width) + $macro_min_gap}]
set least_height [expr {2 * [to_um [$bank_master getHeight]] + [to_um [$sched_master getHeight]] \
  + [to_um [$desc_master getHeight]] + $macro_channel_north + $macro_channel_south + 2 * $macro_edge_channel \
  + 2 * $macro_min_gap}]
if {$core_width < $least_width || $core_height < $least_height} {
  error [format "core %.2f x %.2f um is below the macro arrangement (%.2f x %.2f um)" $core_width $core_height $least_width $least_height]
}

# Lay out die, core and rows
set core_offset [expr {$seal_ring_offset + $bond_pad_size + $pad_depth + $ring_channel}]
set die_width [expr {$core_width + 2 * $core_offset}]
set die_height [expr {$core_height + 2 * $core_offset}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_area_max} {
  error [format "die %.2f x %.2f um is %.0f um2, above %.0f um2" $die_width $die_height $die_area $die_area_max]
}
log_step [format "core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $die_area [expr {100.0 * $utilization}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Build the pad ring
source [file join [file dirname [info script]] pad_ring.tcl]

# Record the floorplan figures
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "die_width_um %.2f" $die_width]
puts $report [format "die_height_um %.2f" $die_height]
puts $report [format "die_area_um2 %.0f" $die_area]
puts $report [format "core_offset_um %.2f" $core_offset]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
close $report

save_stage 1_floorplan
