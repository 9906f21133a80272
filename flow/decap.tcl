# Decap

source [file join [file dirname [info script]] corners.tcl]
open_corners 9_cts {slow} 1

# Placement is done, so the corner zones' density bounds are taken off: the decap may use their room
set blockages [[ord::get_db_block] getBlockages]
set zone_count [llength $blockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
log_step "$zone_count placement density zones taken off"

lassign [row_areas] row_area used_area
set free_area [expr {$row_area - $used_area}]
log_step [format "rows %.0f um2, cells %.0f um2, free %.0f um2" $row_area $used_area $free_area]

# Weigh each decap cell by its area, so that the target is an area
# Insertion follows the drop that the grid analysis finds, densest where the drop is largest.
set cell_weights {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  lappend cell_weights $name [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set target [expr {($decap_share + 0.02) * $free_area}]
log_step [format "insert %.0f um2 of decap" $target]
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $cell_weights -net VDD

# The IR-guided insertion puts at most one cell into each gap between cells. Where the rows are
# full, that leaves the share short, so further decap goes into the gaps that still have room,
# one cell per gap and pass, so that it spreads over the whole core rather than the first rows.
proc fill_decap_gaps {target} {
  global decap_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set masters [lmap name $decap_cells {$db findMaster $name}]
  # Cells by row, as sorted intervals
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Free gaps of each row, as start and end (the kit's cells are all one row high)
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cells [expr {[dict exists $by_row [$box yMin]] ? [dict get $by_row [$box yMin]] : {}}]
    set pos [$box xMin]
    foreach interval [lsort -integer -index 0 $cells] {
      lassign $interval low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {$low > $pos} {
        lappend gaps [list $row $pos $low]
      }
      set pos [expr {max($pos, $high)}]
    }
    if {[$box xMax] > $pos} {
      lappend gaps [list $row $pos [$box xMax]]
    }
  }
  set added 0.0
  set count 0
  while {$added < $target} {
    set progress 0
    set next {}
    foreach gap $gaps {
      lassign $gap row low high
      set placed 0
      if {$added < $target} {
        foreach master $masters {
          set width [$master getWidth]
          if {$high - $low >= $width} {
            set inst [odb::dbInst_create $block $master "decap_fill_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $low [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            set added [expr {$added + [to_um $width] * [to_um [$master getHeight]]}]
            incr count
            set low [expr {$low + $width}]
            set placed 1
            set progress 1
            break
          }
        }
      }
      if {$high - $low >= $site_width} {
        lappend next [list $row $low $high]
      }
    }
    set gaps $next
    if {!$progress} {
      break
    }
  }
  global_connect
  log_step [format "%d decap cells, %.0f um2, put into the gaps left" $count $added]
}

set first [lindex [row_areas] 2]
if {$first < $target} {
  fill_decap_gaps [expr {$target - $first}]
}

# Check the share of the free row area
set inserted [lindex [row_areas] 2]
set share [expr {$inserted / $free_area}]
log_step [format "decap %.0f um2, %.1f%% of the free row area" $inserted [expr {100.0 * $share}]]
set report [open $build_dir/reports/decap.txt w]
puts $report [format "Free core row area before decap: %.0f um2" $free_area]
puts $report [format "Decap area: %.0f um2 (%.1f%%), limit %.0f%%" $inserted [expr {100.0 * $share}] [expr {100.0 * $decap_share}]]
close $report
if {$share < $decap_share} {
  error [format "decap fills %.1f%% of the free row area, under %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $decap_share}]]
}

check_placement -verbose
save_stage 10_decap
