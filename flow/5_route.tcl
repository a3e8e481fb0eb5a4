# ============================================================================
# 5_route.tcl : global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $results_dir/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Repairs moved cells, so the guides are made again from the legal places.
global_route -congestion_report_file $results_dir/5_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $results_dir/5_route_drc.rpt \
  -verbose 1

save_stage 5_route
