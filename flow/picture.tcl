# ============================================================================
# picture.tcl : layout picture from a stage DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh hides everything below it, so M8 and M9 stay off.
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The placed view shows cells and banks without wires, with the registers
# of each unit in a colour of their own. Only registers keep the names of
# their units in the flat netlist.
if {[info exists ::env(PLACED)] && $::env(PLACED)} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach {group pattern} $picture_units {
    select -type Inst -name $pattern -highlight $group
  }
}

# Only a picture of an explicit area is written in an offscreen session.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image -area $area -width 1400 $::env(PNG)
exit
