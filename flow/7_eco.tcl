# ============================================================================
# 7_eco.tcl : timing ECO on the routed and filled design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_finish {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The SPEF of the finish stage stands in for a fresh extraction, which
# would drop the router's patches from the database that is written here.
read_spef $results_dir/6_finish.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup_slack $hold_slack]

# Hold is held to the margin of the earlier repairs, not to zero, because
# extraction at sign-off can read a few ps less than the flow does.
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  puts "eco: setup and hold within their margins, design unchanged"
  save_stage 7_eco
  file copy -force $results_dir/6_finish.spef $results_dir/7_eco.spef
  exit
}

# ----------------------------------------------------------------------------
# Cells and connections before the repair
# ----------------------------------------------------------------------------
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

remove_fillers
set places_before [cell_places $block]
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
reserve_bank_tracks
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# A net is routed again when its pins changed or one of its cells moved or
# was resized.
set places_after [cell_places $block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name    [$net getName]
  set pins    [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    set cell [lindex $pin 0]
    if {$changed || ![dict exists $places_before $cell] ||
        [dict get $places_before $cell] ne [dict get $places_after $cell]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $results_dir/7_congestion.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results_dir/7_eco_drc.rpt
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $drc_report \
  -verbose 1

save_stage 7_eco

# ----------------------------------------------------------------------------
# Checks and timing
# ----------------------------------------------------------------------------
set markers [drc_markers $drc_report]
puts "eco: $markers DRC markers"
# Markers left by the router do not stop the flow, so that the layout still
# reaches GDS and sign-off, whose routing check fails on them.
if {$markers > 0} {
  puts "eco: WARNING $markers DRC markers left, see $drc_report"
}

set antennas [check_antennas -report_file $results_dir/7_antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  stage_fail "$antennas nets break the antenna rules"
}

extract_to_spef $results_dir/7_eco.spef

set report $results_dir/7_eco_timing.rpt
report_checks -path_delay max -group_path_count 10 > $report
report_checks -path_delay min -group_path_count 10 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
