# Picture of a change

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the changed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the region of the counters with the spares and nets of the change highlighted
set picture_png [file normalize $::env(PICTURE_PNG)]
set nets [split [string trim [read [open $::env(PICTURE_NETS)]]] \n]
set cells [split [string trim [read [open $::env(PICTURE_CELLS)]]] \n]
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  foreach name {$nets} { select -type Net -name \$name -highlight 0 }
  foreach name {$cells} { select -type Inst -name \$name -highlight 1 }
  save_image -area {$::env(PICTURE_AREA)} -width 900 $picture_png
" false
if {![file exists $picture_png]} {
  error "no picture written to $picture_png"
}
puts "\[layout\] wrote $picture_png"
