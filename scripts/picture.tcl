# Picture of a layout from its DEF, drawn without the supply grid

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would cover everything below them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Macros as outlines with their names
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# Placement blockages, fill and tap cells
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Signal routing, see-through
# The spine is routed on every layer at a high density, so the layers are drawn with a low
# alpha (the colours are RRGGBBAA) to let the cells and memories show below them.
foreach layer {M1 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach {layer color} {M2 #4080ff30 M3 #40ff4030 M4 #ffff4030 M5 #40ffff30 M6 #ff804020 M7 #ff40c018} {
  gui::set_display_controls "Layers/$layer" color $color
}

# Cells named in a list, such as those that an ECO added, stand out in the first highlight group.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set names [open $::env(PICTURE_HIGHLIGHT)]
  set count 0
  foreach name [split [string trim [read $names]] "\n"] {
    select -type Inst -name $name -highlight 0
    incr count
  }
  close $names
  if {$count == 0} {
    error "no cell to highlight in $::env(PICTURE_HIGHLIGHT)"
  }
}

# Offscreen the window has no useful shape, so the die is given as the area and its width in
# pixels follows from the resolution. With -resolution alone the GUI writes no image.
set die [[ord::get_db_block] getDieArea]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $corner]
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
set width [expr {round(([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_RESOLUTION))}]

# The GUI only warns when it cannot write the image, so the file is checked here.
file delete -force $::env(PICTURE_OUT)
gui::fit
save_image -area $area -width $width $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)]} {
  error "no image written to $::env(PICTURE_OUT)"
}
