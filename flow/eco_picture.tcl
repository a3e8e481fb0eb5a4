# ============================================================================
# eco_picture.tcl : ECO layout picture with spares and new cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Cells only, with no wires, so that the clusters can be seen
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Spares in group 0, and the cells added for the function in group 1. Fill,
# decap and taps are left grey.
set held [dict create]
set stream [open $::env(HELD_CELLS)]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    dict set held $name 1
  }
}
close $stream

set spare_count 0
set new_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name 0
    incr spare_count
  } elseif {![dict exists $held $name]
            && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    gui::highlight_inst $name 1
    incr new_count
  }
}
puts "eco picture: $spare_count spare cells, $new_count new cells"

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image -area $area -width 1400 $::env(PNG)
exit
