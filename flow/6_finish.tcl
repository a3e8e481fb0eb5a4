# ============================================================================
# 6_finish.tcl : fill, extraction, final reports and views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_route {slow fast} 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops any drop analysis on
# the supply mesh.
foreach {layer resistance} $layer_res {
  set_layer_rc -layer $layer -resistance $resistance
}

extract_parasitics -ext_model_file $rcx_rules
set report $results_dir/6_final_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_spef    $results_dir/6_finish.spef
write_verilog $results_dir/6_finish.v
save_stage 6_finish
