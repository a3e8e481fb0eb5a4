# ============================================================================
# timing_model.tcl : Liberty timing model for one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each session loads one corner, because with several loaded the fast
# model gets the slow clock-to-output delays.
set corner $::env(CORNER)
load_stage 7_eco $corner 1
read_spef $results_dir/7_eco.spef

write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
