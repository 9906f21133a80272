# Power grid

source [file join [file dirname [info script]] lib.tcl]
open_stage 3_macros

# Connect cells, SRAMs and pads to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay the core ring and grid on the top metals, fed from the core supply pads
define_pdn_grid -name core_grid -voltage_domains Core
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
# Join the rails to the TopMetal1 straps by stacks three cuts wide
# A stack as wide as the strap blocked half the Metal2 and Metal4 tracks of its gcell on every row,
# and with a strap every 75.6 um those columns held the last track of global route overflow.
add_pdn_connect -grid core_grid -layers [list $rail_layer TopMetal1] -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross each SRAM's Metal4 supply pins with Metal5 straps
# One pair lies 10 um inside the pin edge, across the short VDD! pins there, so an MX
# macro counts its offset (a strap's centre) from the top.
foreach inst [find_macros] {
  set name [$inst getName]
  set height [to_um [[$inst getMaster] getHeight]]
  if {[$inst getOrient] eq "MX"} {
    set offset [expr {fmod($height - $macro_strap_edge - $macro_strap_width - $macro_strap_spacing, $macro_strap_pitch)}]
  } else {
    set offset $macro_strap_edge
  }
  set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
  set pattern "^[string map {. \\. [ \\[ ] \\] $ \\$} $name]\$"
  define_pdn_grid -macro -name $grid -instances [list $pattern] \
    -grid_over_boundary -voltage_domains Core
  add_pdn_stripe -grid $grid -layer $macro_strap_layer -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid $grid -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid $grid -layers [list $macro_strap_layer TopMetal1]
}

# Build the grid
log_step "build power grid"
pdngen

# Check the supply pins of cells, SRAMs and pads
check_supply_pins

save_stage 4_grid
