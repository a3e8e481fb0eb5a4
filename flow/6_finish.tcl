# ============================================================================
# 6_finish.tcl : final checks, extraction and timing reports
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_route {slow fast} 1

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
global_connect
check_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results_dir/6_grid_$net.rpt} error]} {
    stage_fail "power grid $net: $error"
  }
}
puts "finish: placement legal, VDD and VSS grids connected"

# Extraction drops the small patches that the router adds, so the database
# is written first.
save_stage 6_finish

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
extract_to_spef $results_dir/6_finish.spef

set report $results_dir/6_finish_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
