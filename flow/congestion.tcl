# ============================================================================
# congestion.tcl : trial global route of a placed stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
load_stage $stage slow [expr {$stage ne "3_2_detail_place"}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Routability and global route
# ----------------------------------------------------------------------------
# Nothing is saved. The routes are written as guides for the heat map,
# which takes the supply stripes and banks from the stage's DEF.
reserve_bank_tracks
check_routability -report_file $results_dir/${stage}_routability.rpt
global_route -verbose \
  -congestion_report_file $results_dir/${stage}_congestion.rpt \
  -guide_file             $results_dir/${stage}.guide
