# ============================================================================
# eco.tcl : procedures of the ECO stages on a routed database
# ============================================================================

proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pin_list $net]
    }
  }
  return $pins
}

# The new cells move, every placed cell stays
proc place_locked {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair may size, buffer and move only what the ECO added: the named cells
# and nets are held for it, and the cells locked in place, since repair
# legalizes what it adds.
proc hold_for_repair {cells nets value} {
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus [expr {$value ? "LOCKED" : "PLACED"}]
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}

# A net is routed again when its pins differ from those given
proc unroute_changed {block pins_before} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_list $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc write_names {file names} {
  set stream [open $file w]
  puts $stream [join $names "\n"]
  close $stream
}

proc read_names {file} {
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

# Fill, supplies and detailed route of a repaired database
proc fill_and_route {drc_report} {
  global fill_cells signal_layers
  filler_placement $fill_cells
  global_connect
  check_placement
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1
}

proc route_checks {stage drc_report} {
  global results_dir
  set markers [drc_markers $drc_report]
  puts "$stage: $markers DRC markers"
  if {$markers > 0} {
    puts "$stage: WARNING $markers DRC markers left, see $drc_report"
  }
  set antennas [check_antennas -report_file $results_dir/${stage}_antenna.rpt]
  puts "$stage: $antennas antenna violations"
  if {$antennas > 0} {
    stage_fail "$antennas nets break the antenna rules"
  }
}

proc timing_reports {report} {
  report_checks -path_delay max -group_path_count 10 > $report
  report_checks -path_delay min -group_path_count 10 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
