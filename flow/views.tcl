# ============================================================================
# views.tcl : abstract, netlist and constraints for hand-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
load_stage 7_eco slow 1
read_spef $results_dir/7_eco.spef

write_abstract_lef $views_dir/$design.lef
write_verilog -remove_cells $fill_cells $views_dir/$design.v
write_sdc $views_dir/$design.sdc
