# ============================================================================
# 3_2_detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_2_detail_place
