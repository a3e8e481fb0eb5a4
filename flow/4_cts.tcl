# ============================================================================
# 4_cts.tcl : clock tree, bank clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_detail_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The bank clock pins are taken off before the tree
# and joined to the nearest register leaf after it.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend bank_clocks $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -root_buf $cts_root_buf \
  -buf_list $cts_buffers \
  -sink_clustering_enable

# Leaf nets: driven by a tree buffer and loaded by register clock pins
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
              [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  stage_fail "clock tree: no register leaf found for the banks"
}

foreach iterm $bank_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "bank clocks: [llength $bank_clocks] pins on register leaves"

# ----------------------------------------------------------------------------
# Propagated clocks and repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_checked_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results_dir/4_cts_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
