# ============================================================================
# 5_route.tcl : global route, repair, fill and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
reserve_bank_tracks
global_route -verbose -congestion_report_file $results_dir/5_congestion.rpt \
  -guide_file $results_dir/5_route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results_dir/5_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells carry M1 shapes, so the rows are filled before detailed
# routing and the router sees them.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results_dir/5_route_drc.rpt
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $drc_report \
  -verbose 1

save_stage 5_route

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers [drc_markers $drc_report]
puts "route: $markers DRC markers"
# Markers left by the router do not stop the flow, so that the layout still
# reaches GDS and sign-off, whose routing check fails on them.
if {$markers > 0} {
  puts "route: WARNING $markers DRC markers left, see $drc_report"
}

set antennas [check_antennas -report_file $results_dir/5_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  stage_fail "$antennas nets break the antenna rules"
}
